# Channel tracker

`channel_tracker` is the decision-feedback OFDM channel tracker of a V2X modem. It keeps the channel estimate of four contexts (two antennas on two 10 MHz channels), demaps every occupied bin against its context's estimate into max-log LLRs for BPSK to 64-QAM, and closes the decision-feedback loop within each 8 us symbol: reliable decisions form a least-squares estimate, a radix-2 transform engine with two butterfly units truncates it in the delay domain, and the update unit smooths it into the stored estimate. The block is one flat level on IHP SG13G2 at 140 MHz, built from a yield-approved subset of the standard cells and seven two-port SRAMs.

![Routed layout](runs/release_run.png)

The specification is in `doc/plan.rst` (units, arithmetic, memories, cycle budget, clocks, floorplan) and `doc/interface.rst` (ports, registers, ordering and resets). `doc/design_review.rst` keeps the review table and `doc/verification.rst` the test plan.

## Status

The block is signed off, and release 1.0 is commit e89c61b (see "Release 1.0" below). `make signoff` builds every stage to GDS, repairs the routed database in two ECO rounds and a patch stage (hold at the SRAM inputs, nets that the extraction finds in pieces), builds the hand-off views, runs the complete sign-off run in both modes and the own checks.

Two builds were begun empty at 0402844 side by side and took the second ECO round on at e1f8d29 and the patch stage on at 7769c12; their final databases are byte-identical (`runs/release_run.rst`). The recorded run (`make signoff SIGNOFF_ARGS=--record` at 9f348c4, `runs/signoff.csv`) ended SIGNOFF PASS with 30 checks passed and the own checks passing, and it also ran the kit's extra DRC rules, which a release run leaves out above 10,000 cells, with no violation. The release run on the other build is in "Release 1.0".

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Sustained symbol time, four contexts | at most 1,120 cycles | 880 cycles | signoff `goals`, recorded run, commit 9f348c4 |
| Update latency, one context | at most 420 cycles | 357 cycles | signoff `goals`, recorded run, commit 9f348c4 |
| Die area | at most 2,946,000 um2, 1.4:1 | 2,945,760 um2 (2,024.16 x 1,455.30 um) | signoff `goals`, recorded run, commit 9f348c4 |
| Setup WNS at `slow_1p08V_125C`, placed | no worse than -0.36 ns at placement | -0.068 ns | placement stage, build begun empty at 0402844 (`runs/release_run.rst`) |
| Setup and hold at every corner and mode, routed | no miss | setup +0.010 ns (slow), hold +0.051 ns (fast) | signoff `slack`, recorded run, commit 9f348c4 |
| Engine area in its region | the whole engine between the four banks | 100% | `make check-engine-region`, recorded run, commit 9f348c4 (`runs/floorplan.rst`) |
| SRAM clock lead at `slow_1p08V_125C` | planned 0.8 to 0.9 ns, clock slew under 0.15 ns | banks 0.63 to 0.66 ns, slew 0.095 ns; read paths met by 0.595 ns or more | final stage, commit 7769c12 |
| Cells | at most 62,000 | 49,593 logic cells after synthesis, buffers and ties aside, as signoff `size` counts them; the final database holds 64,343 standard cells without fill | signoff `size`, recorded run, and final stage, commit 9f348c4 |
| DRC and LVS | clean | clean (862 rules with the kit's extra ones) | signoff `drc` and `lvs`, recorded run, commit 9f348c4 |
| Power at `typ_1p20V_25C` | | 102.05 mW | signoff `power`, recorded run, commit 9f348c4 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 19 of 20 | signoff `mutants`, recorded run, commit 9f348c4 |
| Coverage | at least 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff `coverage`, recorded run, commit 9f348c4 |
| Butterfly units | 2 (3 must elaborate) | 2; 3 synthesizes to 61,612 cells | `runs/synthesis_size.rst` |

Closed since the third pass: timing at every corner, the engine's floorplan (`runs/floorplan.rst`), the clock skew against the engine's paths (`runs/clock_tree.rst`), the flow's extraction against sign-off's (`runs/extraction.rst`), spare cells, four of six mutant survivors (`doc/verification.rst`), the opens of the ECO's route, the hand-off views checked against flat timing and the GDS (`runs/views.rst`), the twiddle table without its unused column, a hold patch that checks its result, and release 1.0 (`runs/release_run.rst`).

Open:

- Setup is met by 0.010 ns. The worst path, from `u_bin_input.oldest[3]` to `u_scheduler.job_slot_length[20]`, has 0.211 ns of clock skew against it and a `nand2_1` driving 43 fF that setup repair left at drive 1; neither was worked on (`runs/release_run.rst`).
- The SRAM lead is below the plan's figure; the plan takes the slack at the SRAM pins as its window.
- Two mutant survivors (`doc/verification.rst`).
- The hold patch with its buffer beside the driver was run on one pin of the 1883c9d database (+0.021 to +0.168 ns), not in this closure, where no SRAM input was under its threshold (`runs/release_run.rst`).
- One antenna diode of the route stage, `sram_antenna501` on a tie net of `u_bank1`, is taken out by the patch stage, because OpenRCX extracted its branch apart from the rest of the net; sign-off's antenna check passes without it (`runs/release_run.rst`).
- The Liberty models place the block's clock 16 to 29 ps late where the chip drives the clock pins with an `sg13g2_buf_4`, since a model gives the wire to the first tree buffer only as a lumped capacitance (`doc/integration.rst`, section "Known limits and open items").
- The detailed route repeats on one machine at a fixed thread count, but not across machines, so a rebuild on another machine can end with other figures.

The RTL is frozen at commit eac66db. Later RTL changes need a reason from a report, a review or a failing test, and `doc/plan.rst` lists them with their reasons (four so far: f972cb8 for a routed setup miss, 3b87f20 for the four-state simulation, 22f9479 for the twiddle table's unused column and 0402844 for the slow path to `bin_tready`).

## Release 1.0

Release 1.0 is commit e89c61b. Its release run, `make signoff THREADS=7 SIGNOFF_ARGS=--release`, ended SIGNOFF PASS with the release bars, 31 checks passed (frozen, levels and faults not applicable; record compared with `runs/signoff.csv` and passed), and the own checks passed; its DRC ran the 590 main rules (703 s), since a release of over 10,000 cells leaves the kit's extra rules out, which the recorded run ran. The build of that run was begun empty at 0402844; the second ECO round and every later stage were rebuilt at e1f8d29 and the patch stage and every later stage at 7769c12, whose inputs to the earlier stages are the same; e89c61b adds only the views and `runs/signoff.csv`, which no stage reads. The recorded run was made on the other build, whose final database is byte-identical. An earlier candidate, 2b34009, passed a release run with the twiddle table's unused column still in; it is not the release.

| Figure | Value |
| --- | --- |
| Setup slack, `slow_1p08V_125C`, both modes | +0.010 ns |
| Hold slack, `fast_1p32V_m40C`, both modes | +0.051 ns |
| Die | 2,024.16 x 1,455.30 um, 2,945,760 um2 |
| Standard cells, without fill | 64,343, 992,629 um2 |
| Power at `typ_1p20V_25C`, workload | 102.05 mW; static IR drop 0.13% (VSS), 0.12% (VDD) |
| DRC, LVS | 0 violations, clean |

At that commit the committed views were `views/channel_tracker.lef` and the Liberty models `views/channel_tracker_<corner>.lib`. The GDS, netlists, SPEF and mode SDCs are not committed; `make views` writes them into `build/views/`. SHA-256 of the files of the release run (the GDS and SPEF carry the date they were written, so a rebuild gives other sums for them):

| File | SHA-256 |
| --- | --- |
| `channel_tracker.gds` | `7b370c22f1417f2f3217bb4161fbf0306ffba9aac4a4fefb08ea1fb5f6e58645` |
| `channel_tracker.v` | `b6421e58ded7ec03f39e1816d9642a72f84c8a2f600c64b31db36aaa3888d29f` |
| `channel_tracker_physical.v` | `fe208157a6dbe8039b1bb88e80e7a5fa651878097311df32b933b0da749270a6` |
| `channel_tracker_fast_1p32V_m40C.spef` | `bcf78013d63754e2b9f3a14fd91085fffaafebf8effb4e84a7d19bb903e4f7e7` |
| `channel_tracker_slow_1p08V_125C.spef` | `593236a8438f643725a285c411534d5200d6db2c2b9746874ff850c81f927522` |
| `channel_tracker_typ_1p20V_25C.spef` | `568896ad35b282529858568c0b64aecc368fa23b3284d1818775a98469f1bc91` |
| `channel_tracker_func.sdc` | `9a253fb326d3fb700f1926ac3dd20f23b32b0fad0d0ab6bcc44e26fbf72f039e` |
| `channel_tracker_shift.sdc` | `d2e921db017dbda9029e75f0904cf61f6fa329f62f914b1a58eb2b4518787f98` |
| `channel_tracker.lef` | `90f0bee63a1cd07749a4d2386bf8c066c0c4af3c1a5c3b0d770b283ddde34ede` |
| `channel_tracker_fast_1p32V_m40C.lib` | `e2fc092ed4c584a9a98efbfceb2c852d778c2ffff35c84977aba1d7f64f5ebb8` |
| `channel_tracker_slow_1p08V_125C.lib` | `c445cfa65eba82f75d829ddee1630fec5883b42b39a2be1c282fb8456707ecca` |
| `channel_tracker_typ_1p20V_25C.lib` | `21f3a231467b2999e5571bcde857d786320ecdcf2711bc9badfd592ac26c4d86` |

Open at release: the items listed under "Status" at that commit.

Found after the release: a clean rebuild of 3364fe2, which has the same stage inputs, on another machine of the same kind repeated every figure up to the global route and parted in the detailed route (routed -0.365 ns against -0.283 ns). Its sign-off ended SIGNOFF FAIL on `rebuilt` alone, since its Liberty models differed from the committed ones in 159 to 177 entries; every other check passed, with setup +0.0098 ns and hold +0.031 ns. On this machine a build from an empty build/ gives release 1.0's final database byte for byte (`runs/repeatability.rst`). Release 1.0 is therefore signed off on the machine that built it only; release 1.0.1 no longer compares the Liberty models with committed copies.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest and NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Test

```
make ci THREADS=8
```

This runs the model tests, the two proofs of `tests/proofs` (the gate's partial product and the input stage's ready decision, each with a case that must fail), `signoff run signoff/channel_tracker.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its own checks, each with its bad case, the bad cases of the check for nets in pieces and of the reroute-cost report (an endpoint list with a short line), and `signoff run --early` on the placed database. `.ci/run` installs the packages and calls it.

## Build

| Target | Result |
| --- | --- |
| `make synth` | netlist on the approved library, `build/synth/` |
| `make place` | floorplan, power grid and placed database with scan chains, `build/place/` |
| `make place-groute` | global route of the placed database, with its congestion by area of the floorplan, to judge a floorplan |
| `make cts`, `make route`, `make routed`, `make eco`, `make eco-routed`, `make eco-second`, `make eco-second-routed`, `make eco-patch`, `make finish`, `make gds` | clock tree, detailed route, its extraction, the two ECO rounds with the extraction after each, the patch stage (hold at the SRAM inputs, nets that the extraction finds in pieces), the final database with its SPEF and its check for nets in pieces, and GDS, each in `build/` under its stage's name |
| `make views` | GDS, abstract LEF, netlists, mode SDCs, and a Liberty model and SPEF for each corner, `build/views/`; the LEF is committed in `views/` and compared by sign-off's `rebuilt` check, the Liberty models are delivered with their SHA-256 (see the release notes) |
| `make integration-tables VIEW_RUN=<commit>` | the generated tables of `doc/integration.rst` |
| `make signoff` | every stage to GDS, the full sign-off run in `build/signoff/` and the own checks on the final database; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |

A stage reruns only when the content of its inputs changes. `build/` must be a folder of the tree, not a link (a scratch folder bind-mounted on it serves), since every OpenROAD and Yosys step runs through `flow/tool_env.sh` from a fixed path with a fixed environment, so that its result does not follow the checkout or the machine.

## Runs

`runs/runs.rst` keeps the table of runs and `runs/*.rst` a record of each run that decided something.
