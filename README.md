# Channel tracker

`channel_tracker` is the decision-feedback OFDM channel tracker of a V2X modem. It keeps the channel estimate of four contexts (two antennas on two 10 MHz channels), demaps every occupied bin against its context's estimate into max-log LLRs for BPSK to 64-QAM, and closes the decision-feedback loop within each 8 us symbol: reliable decisions form a least-squares estimate, a radix-2 transform engine with two butterfly units truncates it in the delay domain, and the update unit smooths it into the stored estimate. The block is one flat level on IHP SG13G2 at 140 MHz, built from a yield-approved subset of the standard cells and seven two-port SRAMs.

![Routed layout](runs/third_pass.png)

The specification is in `doc/plan.rst` (units, arithmetic, memories, cycle budget, clocks, floorplan) and `doc/interface.rst` (ports, registers, ordering and resets). `doc/design_review.rst` keeps the review table and `doc/verification.rst` the test plan.

## Status

The block is not signed off. `make signoff` builds every stage to GDS, repairs the routed database in an ECO stage, runs the complete sign-off run in both modes and the own checks. On commit ab34e37 the sign-off run ended SIGNOFF OPEN with one open check, slack: setup misses by 0.297 ns on 14 endpoints, butterfly products of `u_engine.units[1]` placed north of `u_bank2` whose nets to the channel are routed around the macro, and hold misses by 0.2 ps at one SRAM input at the fast corner. DRC, LVS, electrical limits, clock slews and every other check pass, as do the own checks (`runs/third_pass.rst`). The SRAM clock lead of the four banks is 0.725 to 0.763 ns, below the planned 0.8 ns.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Sustained symbol time, four contexts | at most 1,120 cycles | 880 cycles | bench run `test=workload`, commit f972cb8 |
| Update latency, one context | at most 420 cycles | 357 cycles | bench run `test=latency`, commit f972cb8 |
| Setup WNS at `slow_1p08V_125C`, placed | no worse than -0.36 ns at placement | -0.193 ns | `make signoff`, commit b353bb6 (`runs/third_pass.rst`) |
| Setup and hold at every corner, routed | no miss | setup -0.297 ns, hold -0.0002 ns | signoff, commit ab34e37, `runs/third_pass.rst` |
| SRAM clock lead at `slow_1p08V_125C` | 0.8 to 0.9 ns, clock slew under 0.15 ns | 0.725 to 0.829 ns, slew 0.100 ns (flow's extraction) | final stage, commit ab34e37 |
| Cells | at most 62,000 | 49,693 logic cells after synthesis, buffers and ties aside, as signoff `size` counts them against this ceiling; the final database holds 62,464 standard cells without fill, buffers, ties and diodes included | signoff, commit ab34e37 |
| DRC and LVS | clean | clean (862 KLayout rules) | signoff, commit ab34e37 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 18 of 20 | signoff `mutants`, commit ab34e37 |
| Coverage | at least 90% of lines and branches | 99.6% of lines, 99.1% of branches | signoff `coverage`, commit ab34e37 |
| Butterfly units | 2 (3 must elaborate) | 2; 3 synthesizes to 61,612 cells | `runs/synthesis_size.rst` |

The RTL is frozen at commit eac66db. Later RTL changes need a reason from a report, a review or a failing test, and `doc/plan.rst` lists them with their reasons (two so far: f972cb8 for a routed setup miss and 3b87f20 for the four-state simulation).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed off. It also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with pytest and NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT` with the OpenROAD flow platform in `$FLOW_HOME`.

## Test

```
make ci THREADS=8
```

This runs the model tests, `signoff run signoff/channel_tracker.toml --only lock,design,bench,mutants,coverage`, the flow through placement with its own checks, and `signoff run --early` on the placed database. `.ci/run` installs the packages and calls it.

## Build

| Target | Result |
| --- | --- |
| `make synth` | netlist on the approved library, `build/synth/` |
| `make place` | floorplan, power grid and placed database with scan chains, `build/place/` |
| `make cts`, `make route`, `make routed`, `make eco`, `make finish`, `make gds` | clock tree, detailed route, its extraction, the ECO on it, the final database with its SPEF, and GDS, each in `build/` under its stage's name |
| `make views` | abstract LEF, netlist, SDC, and a Liberty model and SPEF for each corner, `build/views/` |
| `make signoff` | every stage to GDS, the full sign-off run in `build/signoff/` and the own checks on the final database; `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv` |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a scratch folder.

## Runs

`runs/runs.rst` keeps the table of runs and `runs/*.rst` a record of each run that decided something.
