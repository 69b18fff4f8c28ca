# Channel tracker

`channel_tracker` is the decision-feedback OFDM channel tracker of a V2X modem. It keeps the channel estimate of four contexts (two antennas on two 10 MHz channels), demaps every occupied bin against its context's estimate into max-log LLRs for BPSK to 64-QAM, and closes the decision-feedback loop within each 8 us symbol: reliable decisions form a least-squares estimate, a radix-2 transform engine with two butterfly units truncates it in the delay domain, and the update unit smooths it into the stored estimate. The block is one flat level on IHP SG13G2 at 140 MHz, built from a yield-approved subset of the standard cells and seven two-port SRAMs.

![Routed layout](runs/fourth_pass.png)

The specification is in `doc/plan.rst` (units, arithmetic, memories, cycle budget, clocks, floorplan) and `doc/interface.rst` (ports, registers, ordering and resets). `doc/design_review.rst` keeps the review table and `doc/verification.rst` the test plan.

## Status

`make signoff` builds every stage to GDS, repairs the routed database in two ECO rounds and a hold patch at the SRAM inputs, builds the hand-off views, runs the complete sign-off run in both modes and the own checks. The sign-off run of commit dccc59a ended SIGNOFF PASS (29 checks passed; lock, frozen, levels, faults and record not applicable to that run), with setup met by 0.029 ns at `slow_1p08V_125C` and hold by 0.028 ns at `fast_1p32V_m40C`. DRC, LVS, routing, parasitics, electrical limits, clocks and the views' `rebuilt` check pass. Of the own checks of that run, the two view checks passed; the others were still running when the machine that ran them was replaced, and their results were not read (`runs/fourth_pass.rst`).

That run reused the stages up to the routed database of the run of 1af7b22 from an empty build, and the two ECO rounds of the run of 5387e47, whose inputs are byte-identical, and ran the hold patch, the final stage, GDS, views and sign-off, with `SIGNOFF_ARGS=--record`. The first ECO round, run again at 5387e47, came out byte-identical to that of the empty-build run, so the flow repeats exactly at `THREADS=7`. The empty-build run of 1af7b22 itself, with one ECO round, ended SIGNOFF OPEN with setup -0.075 ns and hold -0.054 ns.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Sustained symbol time, four contexts | at most 1,120 cycles | 880 cycles | signoff `goals`, commit dccc59a |
| Update latency, one context | at most 420 cycles | 357 cycles | signoff `goals`, commit dccc59a |
| Die area | at most 2,946,000 um2, 1.4:1 | 2,945,760 um2 (2,024.16 x 1,455.30 um) | signoff `goals`, commit dccc59a |
| Setup WNS at `slow_1p08V_125C`, placed | no worse than -0.36 ns at placement | +0.009 ns | `make signoff`, commit 1af7b22 (`runs/fourth_pass.rst`) |
| Setup and hold at every corner and mode, routed | no miss | setup +0.029 ns (slow), hold +0.028 ns (fast) | signoff, commit dccc59a |
| Engine area in its region | the whole engine between the four banks | 100% | `make check-engine-region`, commit dccc59a (`runs/floorplan.rst`) |
| SRAM clock lead at `slow_1p08V_125C` | planned 0.8 to 0.9 ns, clock slew under 0.15 ns | banks 0.56 to 0.60 ns, slew 0.096 ns; read paths met by 0.43 ns or more | final stage, commit dccc59a |
| Cells | at most 62,000 | 49,693 logic cells after synthesis, buffers and ties aside, as signoff `size` counts them; the final database holds 64,440 standard cells without fill | signoff, commit dccc59a |
| DRC and LVS | clean | clean | signoff, commit dccc59a |
| Power at `typ_1p20V_25C` | | 102.26 mW | signoff `power`, commit dccc59a |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 19 of 20 | signoff `mutants`, commit dccc59a |
| Coverage | at least 90% of lines and branches | 99.6% of lines, 99.1% of branches | signoff `coverage`, commit dccc59a |
| Butterfly units | 2 (3 must elaborate) | 2; 3 synthesizes to 61,612 cells | `runs/synthesis_size.rst` |

Closed since the third pass: timing at every corner, the engine's floorplan (`runs/floorplan.rst`), the clock skew against the engine's paths (`runs/clock_tree.rst`), the flow's extraction against sign-off's (`runs/extraction.rst`), spare cells, four of six mutant survivors (`doc/verification.rst`), the opens of the ECO's route, and the hand-off views checked against flat timing and the GDS (`runs/views.rst`). Open: the SRAM lead below the plan's figure (the plan now takes the slack at the SRAM pins as its window), two mutant survivors, and release 1.0.

The RTL is frozen at commit eac66db. Later RTL changes need a reason from a report, a review or a failing test, and `doc/plan.rst` lists them with their reasons (two so far: f972cb8 for a routed setup miss and 3b87f20 for the four-state simulation).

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
