# Channel tracker

`channel_tracker` is the decision-feedback OFDM channel tracker of a V2X modem. It keeps the channel estimate of four contexts (two antennas on two 10 MHz channels), demaps every occupied bin against its context's estimate into max-log LLRs for BPSK to 64-QAM, and closes the decision-feedback loop within each 8 us symbol: reliable decisions form a least-squares estimate, a radix-2 transform engine with two butterfly units truncates it in the delay domain, and the update unit smooths it into the stored estimate. The block is one flat level on IHP SG13G2 at 140 MHz, built from a yield-approved subset of the standard cells and seven two-port SRAMs.

![Routed layout](runs/closing_run.png)

The specification is in `doc/plan.rst` (units, arithmetic, memories, cycle budget, clocks, floorplan) and `doc/interface.rst` (ports, registers, ordering and resets). `doc/design_review.rst` keeps the review table and `doc/verification.rst` the test plan.

## Status

The block is signed off, and release 1.0 is made from commit 2b34009 (see "Release 1.0" below). `make signoff` builds every stage to GDS, repairs the routed database in two ECO rounds and a hold patch at the SRAM inputs, builds the hand-off views, runs the complete sign-off run in both modes and the own checks.

The release run (`make signoff SIGNOFF_ARGS=--release` at 2b34009) ended SIGNOFF PASS, release, with 31 checks passed (frozen, levels and faults not applicable): setup met by 0.061 ns at `slow_1p08V_125C`, hold by 0.010 ns at `fast_1p32V_m40C`, in both modes; DRC, LVS, routing, parasitics, electrical limits, clocks, the views' `rebuilt` check and the lock all pass, and so do the own checks. Its build was begun empty at 51d18a5, and its ECO rounds and later stages were rebuilt at 1883c9d, whose other stage inputs are the same. The recorded run (`SIGNOFF_ARGS=--record`, `runs/signoff.csv`) was made from an empty build at 1883c9d, with the tree at 2b34009 by its sign-off step; its final database is byte-identical to that of the release run (`runs/closing_run.rst`). It ended SIGNOFF PASS with 30 checks passed and the own checks passing, and it also ran the kit's extra DRC rules, which a release run leaves out above 10,000 cells, with no violation.

The run of 51d18a5 from an empty build, on a new machine, ended its second ECO round at -0.001 ns setup at `bin_tready`, since the detailed route differed from that of the earlier machine; 1883c9d gave the second round a setup margin of 0.03 ns.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Sustained symbol time, four contexts | at most 1,120 cycles | 880 cycles | signoff `goals`, release run, commit 2b34009 |
| Update latency, one context | at most 420 cycles | 357 cycles | signoff `goals`, release run, commit 2b34009 |
| Die area | at most 2,946,000 um2, 1.4:1 | 2,945,760 um2 (2,024.16 x 1,455.30 um) | signoff `goals`, release run, commit 2b34009 |
| Setup WNS at `slow_1p08V_125C`, placed | no worse than -0.36 ns at placement | +0.009 ns | `make signoff` from an empty build, commits 51d18a5 and 1883c9d (`runs/closing_run.rst`) |
| Setup and hold at every corner and mode, routed | no miss | setup +0.061 ns (slow), hold +0.010 ns (fast) | signoff `slack`, release run, commit 2b34009 |
| Engine area in its region | the whole engine between the four banks | 100% | `make check-engine-region`, release run, commit 2b34009 (`runs/floorplan.rst`) |
| SRAM clock lead at `slow_1p08V_125C` | planned 0.8 to 0.9 ns, clock slew under 0.15 ns | banks 0.57 to 0.61 ns, slew 0.095 ns; read paths met by 0.42 ns or more | final stage, commit 1883c9d |
| Cells | at most 62,000 | 49,693 logic cells after synthesis, buffers and ties aside, as signoff `size` counts them; the final database holds 64,432 standard cells without fill | signoff `size` and `placement`, release run, commit 2b34009 |
| DRC and LVS | clean | clean | signoff `drc` and `lvs`, release run, commit 2b34009 |
| Power at `typ_1p20V_25C` | | 102.26 mW | signoff `power`, release run, commit 2b34009 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 19 of 20 | signoff `mutants`, release run, commit 2b34009 |
| Coverage | at least 90% of lines and branches | 99.6% of lines, 99.1% of branches | signoff `coverage`, release run, commit 2b34009 |
| Butterfly units | 2 (3 must elaborate) | 2; 3 synthesizes to 61,612 cells | `runs/synthesis_size.rst` |

Closed since the third pass: timing at every corner, the engine's floorplan (`runs/floorplan.rst`), the clock skew against the engine's paths (`runs/clock_tree.rst`), the flow's extraction against sign-off's (`runs/extraction.rst`), spare cells, four of six mutant survivors (`doc/verification.rst`), the opens of the ECO's route, the hand-off views checked against flat timing and the GDS (`runs/views.rst`), and release 1.0.

Open:

- The SRAM lead is below the plan's figure; the plan now takes the slack at the SRAM pins as its window.
- Two mutant survivors (`doc/verification.rst`).
- Hold inside the block is met by only 0.010 ns at the fast corner, and the hold patch stage does not check its result: at 1883c9d it lowered the one pin it patched from +0.021 to +0.010 ns (`runs/closing_run.rst`).
- The twiddle table's generator still writes a third column, -S(m), which the engine leaves unconnected. Removing it was tried and not landed: it changes the synthesized netlist (49,665 logic cells against 49,702), and its layout from an empty build placed at -0.396 ns and stood at -0.931 ns after global route and repair, against +0.009 and -0.555 ns for the current netlist, so it needs a closure of its own (`runs/closing_run.rst`).
- The Liberty models place the block's clock 16 to 29 ps late where the chip drives the clock pins with an `sg13g2_buf_4`, since a model gives the wire to the first tree buffer only as a lumped capacitance (`doc/integration.rst`, section "Known limits and open items").
- The detailed route repeats on one machine at a fixed thread count, but not across machines, so a rebuild on another machine can end with other figures.

The RTL is frozen at commit eac66db. Later RTL changes need a reason from a report, a review or a failing test, and `doc/plan.rst` lists them with their reasons (two so far: f972cb8 for a routed setup miss and 3b87f20 for the four-state simulation).

## Release 1.0

Release 1.0 is commit 2b34009, tagged `v1.0`. Its release run, `make signoff THREADS=7 SIGNOFF_ARGS=--release`, ended SIGNOFF PASS with the release bars, 31 checks passed, and the own checks passed. The build of that run was begun empty at 51d18a5; the two ECO rounds and every later stage were rebuilt at 1883c9d, whose inputs to the earlier stages are the same; 2b34009 adds only the views that this build wrote. It was not one run from an empty build at 2b34009: that is the recorded run, whose final database is byte-identical (`runs/closing_run.rst`).

| Figure | Value |
| --- | --- |
| Setup slack, `slow_1p08V_125C`, both modes | +0.061 ns |
| Hold slack, `fast_1p32V_m40C`, both modes | +0.010 ns |
| Die | 2,024.16 x 1,455.30 um, 2,945,760 um2 |
| Standard cells, without fill | 64,432, 990,873 um2 |
| Power at `typ_1p20V_25C`, workload | 102.26 mW; static IR drop 0.22% (VSS), 0.13% (VDD) |
| DRC, LVS | 0 violations (590 rules), clean |

The committed views are `views/channel_tracker.lef` and the Liberty models `views/channel_tracker_<corner>.lib`. The GDS, netlists, SPEF and mode SDCs are not committed; `make views` writes them into `build/views/`. SHA-256 of the files of the release run:

| File | SHA-256 |
| --- | --- |
| `channel_tracker.gds` | `c1a75546fb855f9cf93d9c8205ce9b4012cb8a7f67ae5a01f08d67493f0619f0` |
| `channel_tracker.v` | `d8bd0cba9793d828a17b905710000ee98bba541871b607c682880d08e2e1e364` |
| `channel_tracker_physical.v` | `3c91dc5f92358eb223ec80600e5ad46fef2bc1a0b908e18014cf6b27ea2227cd` |
| `channel_tracker_fast_1p32V_m40C.spef` | `35eeac58620b62a7f70055d4df486bf0468bb39fd335e16c0904b12ea5409fa0` |
| `channel_tracker_slow_1p08V_125C.spef` | `41b9d6e9774ad7d21f54e2fb245e70b17d5d259b3a9e90521c2a9a0f64e07977` |
| `channel_tracker_typ_1p20V_25C.spef` | `bf67281cc23c1c47531e3073780af3cc8eed9c9d21a54ff83fe414345cf7e11c` |
| `channel_tracker_func.sdc` | `b760083ea51c71e3476b74569922db6a5a909fa3ca50915e4fefbeb04fe3e928` |
| `channel_tracker_shift.sdc` | `d0813364f97badd85c7930dba2b0370decbb08ab9e8b4fb4602ef1bf70b0e67e` |
| `channel_tracker.lef` | `1ce58bb1b93dfe7cd3d77cd7804830bf44b62acfaef96054e1f36112cae76e9c` |
| `channel_tracker_fast_1p32V_m40C.lib` | `f4e5f3e8e1597bbef94643bf7fa0eba483c3f86ab0f821dfec249f1be5f93193` |
| `channel_tracker_slow_1p08V_125C.lib` | `5ef45e94ed51d7c24c0a497ae3ead9e0fe4546f372d56b4bd7021b62da81c5fc` |
| `channel_tracker_typ_1p20V_25C.lib` | `f1c0d2c2e685389efc27f219a8f9bad06051eeda86af3659424b42730180798f` |

Open at release: the items listed under "Status" above.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest and NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Test

```
make ci THREADS=8
```

This runs the model tests, the proof script of `tests/proofs`, `signoff run signoff/channel_tracker.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its own checks, each with its bad case, and `signoff run --early` on the placed database. `.ci/run` installs the packages and calls it.

## Build

| Target | Result |
| --- | --- |
| `make synth` | netlist on the approved library, `build/synth/` |
| `make place` | floorplan, power grid and placed database with scan chains, `build/place/` |
| `make place-groute` | global route of the placed database, with its congestion by area of the floorplan, to judge a floorplan |
| `make cts`, `make route`, `make routed`, `make eco`, `make eco-routed`, `make eco-second`, `make eco-second-routed`, `make eco-patch`, `make finish`, `make gds` | clock tree, detailed route, its extraction, the two ECO rounds with the extraction after each, the hold patch at the SRAM inputs, the final database with its SPEF, and GDS, each in `build/` under its stage's name |
| `make views` | GDS, abstract LEF, netlists, mode SDCs, and a Liberty model and SPEF for each corner, `build/views/`; the LEF and Liberty models are committed in `views/` and compared by sign-off's `rebuilt` check |
| `make integration-tables VIEW_RUN=<commit>` | the generated tables of `doc/integration.rst` |
| `make signoff` | every stage to GDS, the full sign-off run in `build/signoff/` and the own checks on the final database; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a scratch folder.

## Runs

`runs/runs.rst` keeps the table of runs and `runs/*.rst` a record of each run that decided something.
