# Channel tracker

`channel_tracker` is the decision-feedback OFDM channel tracker of a V2X modem. It keeps the channel estimate of four contexts (two antennas on two 10 MHz channels), demaps every occupied bin against its context's estimate into max-log LLRs for BPSK to 64-QAM, and closes the decision-feedback loop within each 8 us symbol: reliable decisions form a least-squares estimate, a radix-2 transform engine with two butterfly units truncates it in the delay domain, and the update unit smooths it into the stored estimate. The block is one flat level on IHP SG13G2 at 140 MHz, built from a yield-approved subset of the standard cells and seven two-port SRAMs.

![Routed layout](runs/second_pass.png)

The specification is in `doc/plan.rst` (units, arithmetic, memories, cycle budget, clocks, floorplan) and `doc/interface.rst` (ports, registers, ordering and resets). `doc/design_review.rst` keeps the review table and `doc/verification.rst` the test plan.

## Status

The block is not signed off. `make signoff` from a clean checkout (commit bd3b558) builds every stage to GDS on the outline sized from the routed area, runs the complete sign-off run and the own checks. DRC and LVS are clean, and the own checks pass except the four-state simulation, which failed on that RTL and passes since commit 3b87f20 (`runs/second_pass.rst`). The routed database has no router violation, and its misses are setup by 1.105 ns, hold by 0.029 ns, post-route slews and SRAM output loads, and five clock pins' slew at the typical corner, each in `signoff/pending` with its figure. No repair runs after detailed routing yet, and the ECO stage that adds it is the next work (`runs/second_pass.rst`).

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Sustained symbol time, four contexts | at most 1,120 cycles | 880 cycles | bench run `test=workload`, commit f972cb8 |
| Update latency, one context | at most 420 cycles | 357 cycles | bench run `test=latency`, commit f972cb8 |
| Setup WNS at `slow_1p08V_125C`, placed | no worse than -0.36 ns at placement | -0.142 ns | `make signoff`, commit bd3b558 (-0.185 ns at f2b244d, `runs/first_placement.rst`) |
| Setup and hold at every corner, routed | no miss | setup -1.105 ns, hold -0.029 ns | signoff, commit bd3b558, `runs/second_pass.rst` |
| SRAM clock lead at `slow_1p08V_125C` | 0.8 to 0.9 ns, clock slew under 0.15 ns | 0.826 to 0.881 ns, slew 0.105 ns | clock tree, commit bd3b558 |
| Cells | at most 62,000 | 49,685 logic cells after synthesis, buffers and ties aside (signoff `size`); 62,447 standard cells in the final database without fill | signoff, commit bd3b558 |
| DRC and LVS | clean | clean | signoff, commit bd3b558 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 18 of 20 | signoff `mutants`, commit bd3b558 |
| Coverage | at least 90% of lines and branches | 99.6% of lines, 99.1% of branches | signoff `coverage`, commit bd3b558 |
| Butterfly units | 2 (3 must elaborate) | 2; 3 synthesizes to 61,612 cells | `runs/synthesis_size.rst` |

The RTL is frozen at commit eac66db. Later RTL changes need a reason from a report, a review or a failing test, and `doc/plan.rst` lists them with their reasons (one so far, f972cb8, for the routed setup miss).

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
| `make signoff` | every stage to GDS, the full sign-off run in `build/signoff/` and the own checks on the final database |

A stage reruns only when the content of its inputs changes. `build/` may be a link to a scratch folder.

## Runs

`runs/runs.rst` keeps the table of runs and `runs/*.rst` a record of each run that decided something.
