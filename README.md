# Channel tracker

`channel_tracker` is the decision-feedback OFDM channel tracker of a V2X modem. It keeps the channel estimate of four contexts (two antennas on two 10 MHz channels), demaps every occupied bin against its context's estimate into simplified max-log LLRs for BPSK to 64-QAM, and closes the decision-feedback loop within each 8 us symbol: reliable decisions form a least-squares estimate, a radix-2 transform engine with two butterfly units truncates it in the delay domain, and the update unit smooths it into the stored estimate. The block is one flat level on IHP SG13G2 at 140 MHz, built from a yield-approved subset of the standard cells and seven two-port SRAMs.

![Routed layout](runs/release_1_2.png)

The specification is in `doc/plan.rst` (units, arithmetic, memories, cycle budget, clocks, floorplan) and `doc/interface.rst` (ports, registers, ordering and resets). `doc/design_review.rst` keeps the review table and `doc/verification.rst` the test plan.

## Status

Release 1.2 is the block as it stands: the RTL of release 1.1 with two faults mended (the lock of a symbol in flight and the drift of rejected bins), laid out again from synthesis (see "Release 1.2" below). Release 1.2 is commit 8858a72, and it is signed off: its release run, `make signoff THREADS=7 SIGNOFF_ARGS=--release` from an empty build/ at 8858a72, rebuilt every stage to GDS, both ECO rounds and the patch stage included, and ended SIGNOFF PASS with 31 checks passed, the record within its bounds in 17 of 17 figures, and the own checks passing. Its record `runs/signoff.csv` comes from the recorded run, `make signoff THREADS=7 SIGNOFF_ARGS=--record` from an empty build/ at a9cb367, whose stage inputs are the same (SIGNOFF PASS, 30 checks passed, own checks passing, with the kit's extra DRC rules). Both runs gave the same database at every stage, the global route's aside (run record "Release 1.2", section "Sign-off from an empty build"). Release 1.1, commit f92ca70, and release 1.0.1, commit a75ec9b, are the signed-off releases before it, and release 1.0, commit e89c61b, is kept below with what was found after it. `make signoff` builds every stage to GDS, repairs the routed database in two ECO rounds and a patch stage (hold at the SRAM inputs, nets that the extraction finds in pieces), builds the hand-off views, runs the complete sign-off run in both modes and the own checks.

What a rebuild on another machine gives: release 1.0 did not repeat on another machine. The cause found here is that OpenROAD orders some objects by their addresses, so that its results follow the checkout's path and the environment (`runs/repeatability.rst`). Since f4f43a4 every OpenROAD and Yosys step runs from a fixed path with a fixed environment, and builds at different paths, environments and processor sets gave the same databases on one machine (`runs/release_1_0_1.rst`). A machine of the same kind with the same kit and tools should give the same; that was not tried, and another kernel, C library or OpenROAD build can part them again. Sign-off does not rest on it: the Liberty models are not compared with committed copies but delivered with their SHA-256, the abstract that is compared carries no timing, and each build signs off on its own.

| Target | Specification | Measured, release 1.2 | Source |
| --- | --- | --- | --- |
| Sustained symbol time, four contexts | at most 1,120 cycles | 880 cycles | signoff `goals`, release run of 8858a72 from an empty build/ |
| Update latency, one context | at most 420 cycles | 357 cycles | signoff `goals`, release run of 8858a72 from an empty build/ |
| Die area | at most 2,946,000 um2, 1.4:1 | 2,945,760 um2 (2,024.16 x 1,455.30 um) | signoff `goals`, release run of 8858a72 from an empty build/ |
| Setup WNS at `slow_1p08V_125C`, placed | no worse than -0.36 ns at placement | -0.014 ns | placement stage of the same run |
| Setup and hold at every corner and mode, routed | no miss | setup +0.015 ns (slow), hold +0.055 ns (fast) | signoff `slack`, release run of 8858a72 from an empty build/ |
| Engine area in its region | the whole engine between the four banks | inside its region (`make check-engine-region` passes) | own checks of the same run (`runs/floorplan.rst`) |
| SRAM clock lead at `slow_1p08V_125C` | planned 0.8 to 0.9 ns, clock slew under 0.15 ns | 0.47 to 0.79 ns, slew 0.092 ns | final stage of the same run |
| Cells | at most 62,000 | 49,850 logic cells after synthesis, buffers and ties aside, as signoff `size` counts them; the final database holds 65,505 standard cells without fill | signoff `size` and final stage, release run of 8858a72 from an empty build/ |
| DRC and LVS | clean | clean: the 590 main rules in the release run, 862 with the kit's extra ones in the recorded run | signoff `drc` and `lvs`, release run of 8858a72 and recorded run of a9cb367, each from an empty build/ |
| Power at `typ_1p20V_25C` | | 102.82 mW; static IR drop 0.14% | signoff `power`, release run of 8858a72 from an empty build/ |
| Mutants caught | 26 of 30, and 14 of 20 in control | 28 of 30, and 19 of 20 | signoff `mutants`, release run of 8858a72 from an empty build/ (29 of 30 in the recorded run of the same design: see the test plan, section "Mutants") |
| Coverage | at least 90% of lines and branches | 99.6% of lines, 99.2% of branches | signoff `coverage`, release run of 8858a72 from an empty build/ |
| Butterfly units | 2 (3 must elaborate) | 2; 3 synthesizes to 61,612 cells | `runs/synthesis_size.rst` |

Open:

- The route stage's fallback to a full global route, for an incremental global route that ends with overflow, has not run in a build that reached sign-off.
- Setup margins are small and each ECO round's reroute costs slack on the nets that it changed, since the round estimates them from placement (`runs/release_1_0_1.rst`, `runs/release_1_2.rst`).
- The register tree of 1.2 left `load_credit_return[0]`, `load_credit_return[1]` and two registers beside them on leaves 0.3 to 0.42 ns later than the input-stage registers that they feed; the second ECO round moves them to earlier leaves (launch skew), a repair of the tree's result rather than of its cause, which was not traced.
- The SRAM lead is below the plan's figure; the plan takes the slack at the SRAM pins as its window.
- Three mutants survive in the release run, two of them in the draw over all modules and one in control logic. In the recorded run sign-off's bounded proof found one of the three, `product_imag_low[4]` stuck at 1, equivalent, and the project's own proof shows it so. All three are listed with their reasons in the test plan (`doc/verification.rst`, section "Mutants").
- At threshold 15 and `trunc_length` 16, some channels give wrong 64-QAM decisions at the band-edge bins from the training estimate alone, since a context at threshold 15 never corrects it (`doc/verification.rst`, section "Release 1.2").
- The Liberty models place the block's clock 16 to 29 ps late where the chip drives the clock pins with an `sg13g2_buf_4`, since a model gives the wire to the first tree buffer only as a lumped capacitance (`doc/integration.rst`, section "Known limits and open items").
- Builds repeat at different paths, environments and processor sets on one machine at a fixed thread count; a build on another machine was not tried. The global-route database differs in its bytes between builds that agree everywhere else; the cause was not traced.

The RTL is frozen at commit eac66db. Later RTL changes need a reason from a report, a review or a failing test, and `doc/plan.rst` lists them with their reasons (f972cb8 for a routed setup miss, 3b87f20 for the four-state simulation, 22f9479 for the twiddle table's unused column, 0402844 for the slow path to `bin_tready`, and 4ac9093 for the two faults of release 1.1).

## Release 1.2

Release 1.2 mends two faults of release 1.1 on legal input, in the RTL, the specification and the model (design review, section "Release 1.2"):

- A disable in mid-symbol, by an APB reset or a write of 0 to a context's `ENABLE` bit, cleared the lock after the symbol's first bins, so the rest of the symbol loaded nothing and the scheduler's record of the gate's open load batch outlived it. The context's next training symbol then opened a batch it was not charged for, and the block stopped at a later update with the input held. Every bin of a symbol is now issued with the lock that its context had when the symbol's first bin was issued, for its loads, its LLRs and the gate.
- A rejected bin loads the estimate that it was demapped with, but the inverse transform rounded its sum and its product half up, and the bias went round the loop in every data symbol. At threshold 15 on a static three-tap channel the estimate moved by about 5 LSB a symbol without bound. The inverse transform now rounds both half to even, and the estimate of an all-rejected context stays within 12 LSB of its training value in the model tests.

The ports, registers, reset values and cycle figures are those of release 1.1, and so is the strict threshold, which `rtl/` now holds. LLRs and estimates are not bit-identical to those of 1.1. The two changes need new logic in the butterfly units and the scheduler, which the spare cells of 1.0.1 cannot give, so the block was laid out again with the flow of 1.0.1 and three changes found on the way (`runs/release_1_2.rst`): the route stage routes every net again when the incremental global route after repair ends with overflow, it leaves hold to the ECO rounds, and the second ECO round moves a register that launches many misses from a late leaf of the clock tree to an earlier one.

Release 1.2 is commit 8858a72. It is signed off by its release run from an empty build/, with its record from the recorded run from an empty build/ at a9cb367 (see "Status").

| Figure | Release 1.1 | Release 1.2 |
| --- | --- | --- |
| Setup at `slow_1p08V_125C`, hold at `fast_1p32V_m40C` | +0.0097 ns, +0.046 ns | +0.015 ns, +0.055 ns |
| Power at `typ_1p20V_25C`; IR drop | 102.17 mW; 0.14% | 102.82 mW; 0.14% |
| Standard cells without fill | 64,472, 993,792 um2 | 65,505, 1,000,647 um2 |
| DRC, LVS | 0 violations, clean | 0 violations (862 rules with the kit's extra ones), clean |
| Bench, mutants, coverage | 880 and 357 cycles; 28 of 30 and 19 of 20; 99.6% and 99.2% | 880 and 357 cycles with the two new cases; 28 of 30 and 19 of 20; 99.6% of lines, 99.2% of branches |
| Verdict | SIGNOFF PASS, release run at f92ca70 | release run from an empty build/ at 8858a72: SIGNOFF PASS, 31 checks passed, record 17 of 17 within bounds; own checks pass |

SHA-256 of the release files of 1.2, written by `make views` in the release run (the GDS and SPEF files carry the date they were written, so a rebuild gives other sums for them; the abstract is `views/channel_tracker.lef`):

| File | SHA-256 |
| --- | --- |
| `channel_tracker.gds` | `94432d7800060918eebc22e5fbea9e4773ef46cedd1692385026a903d6ae00ef` |
| `channel_tracker.v` | `399f9977f7da6af2b3a02406360e556dce5d71c8c922427fe2b2b65868218918` |
| `channel_tracker_physical.v` | `b5da02fe57d32382d91ab114839879b1d6b5853dec9cbd2e734abddec1da57d3` |
| `channel_tracker_fast_1p32V_m40C.spef` | `21f06144d46cabeff08e8cfb6f5101224ab7f1cbb2ca7c0217c3c4a1ba3c90e2` |
| `channel_tracker_slow_1p08V_125C.spef` | `a47853c88009a6cbf456e3088aa1d7df26b11c8f2de02389946c864578bebe06` |
| `channel_tracker_typ_1p20V_25C.spef` | `d806acc054d2b929e01044b7705f9b27d0dbde8d82dcd0ed986ec4cab60ce8c8` |
| `channel_tracker_func.sdc` | `32ec6ad348d320476606b913e8f77a52d6bb58fb9afe9f841e5530b643f5d266` |
| `channel_tracker_shift.sdc` | `aa2567235fed1b274e0802530f569a5dcce0889a4eec3175e4876c264b64b008` |
| `channel_tracker_fast_1p32V_m40C.lib` | `e30d04ed5a29a3ee758800ea9a29ed81d03cc18abaa5c93c79e97427dee26f80` |
| `channel_tracker_slow_1p08V_125C.lib` | `96ac526c1d71a40931133ec7f58f8abf40e02240bd8a85d55c8e70381471293b` |
| `channel_tracker_typ_1p20V_25C.lib` | `8157e5a5f9ff3336c50f4bf9213c325a7be3806dc1ee30634536754209c31db6` |


## Release 1.1

Release 1.1 is commit f92ca70, and the commands named in this section run at that commit.

Release 1.1 accepts a data bin only when its weakest used LLR magnitude is above its context's `threshold`; release 1.0.1 accepts it at the threshold as well. Threshold 15 now keeps a context on its training symbols alone, and threshold 0 rejects a bin with a zero LLR. The reset value stays 4, and every other behaviour is that of 1.0.1 (interface document, section "Registers"; integration notes, section "Release 1.1").

Release 1.0.1's base layers are kept, since its wafers wait before the first metal, so the change is a metal-only ECO on the spare cells of its final database. Release 1.0.1 stays as it is: its RTL, cases, flow and sign-off configuration are unchanged, and `make signoff` still rebuilds and signs off 1.0.1. The RTL of 1.1 is `rtl/` with `eco/strict_threshold.patch`, which `make eco1-rtl` applies to a copy in `build/eco1/rtl/`. `make eco1-signoff` rebuilds 1.0.1 where needed, checks the base layers of its GDS against `runs/release_1_0_1_base_layers.txt`, runs the change (`flow/eco1.tcl`), extracts and times it, builds the views of 1.1, compares the two GDS files layer by layer and runs `signoff run signoff/channel_tracker_eco1.toml` with the own checks on 1.1. The run record is `runs/release_1_1.rst`.

- The change. The compare in front of `u_gate.accepted_1` gives `weakest >= threshold`. It is fed `threshold + 1` instead, and a threshold of 15 rejects the bin through the compare's training input. The weakest-LLR paths, which set the register's slack, are left as they are; a first trial that changed the compare's lowest term on the weakest-LLR side missed setup by 0.103 ns.
- Spares used: eleven cells of `spare34` (`inv_2`, `nor2_1`, `nand2_1`, `o21ai_1`, `mux2_1`), `spare42` (`nor2_1`, `a21oi_1`, `nand2_1`, `mux2_1` and its tie-high) and `spare33` (`nor2_1`, `a21oi_1`), the sets nearest to the compare.
- Nets: 11 new nets and 12 rewired ones (the threshold and training nets, the ties of the three sets), 23 in all, rerouted with the incremental global and detailed route; the router moved one more net, `net29522`, so sign-off's `frozen` counts 24 rerouted nets. No cell was added, removed, moved or resized, fill included.
- Masks: Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 change (18, 31, 121, 133, 88, 44 and 21 shapes); every base layer, Via4, Metal5 and the top metals are unchanged.
- Timing: the worst new path, from the threshold registers through the spare carry chain, has +0.404 ns of setup at `slow_1p08V_125C`; every changed pin has +0.613 ns of hold or more at `fast_1p32V_m40C`. The block's worst paths are those of 1.0.1.

![Change of release 1.1](runs/release_1_1_change.png)

Release 1.1 is commit f92ca70. Build G2 of the run record (`make eco1-signoff` at d8ec93a and f92ca70 on a copy of build G, whose `make place` and `make signoff` from an empty build/ at 27927e5 gave 1.0.1's final database byte for byte):

| Figure | Release 1.0.1 (build G) | Release 1.1 (build G2) |
| --- | --- | --- |
| Setup at `slow_1p08V_125C`, hold at `fast_1p32V_m40C` | +0.0097 ns, +0.046 ns | +0.0097 ns, +0.046 ns |
| `u_gate.accepted_1`, setup | +0.230 ns | +0.198 ns |
| Power at `typ_1p20V_25C`; IR drop | 102.19 mW; 0.13% | 102.17 mW; 0.14% |
| Standard cells without fill | 64,472, 993,792 um2 | the same |
| `frozen` | not applicable | base layers, pins, pin order, outline, clock tree and the layers above Metal4 unchanged; 0 cells added, removed, moved or resized; 24 nets rerouted |
| `equiv`, `rtl` | against 1.0.1's RTL | against the patched RTL |
| DRC, LVS | 0 violations (with the kit's extra rules), clean | 0 violations (590 main rules in the release run; the kit's extra rules in the recorded run), clean |
| Bench, mutants, coverage | 880 and 357 cycles; 28 of 30 and 19 of 20; 99.6% and 99.2% | 880 and 357 cycles with the three new cases; 28 of 30 and 19 of 20; 99.6% and 99.2% |
| Verdict | SIGNOFF PASS, 31 checks passed, record within bounds | recorded run at d8ec93a: SIGNOFF PASS, 31 checks passed; release run at f92ca70 (`ECO1_SIGNOFF_ARGS=--release`): SIGNOFF PASS, 32 checks passed, record 17 of 17 within bounds |

SHA-256 of the release files of 1.1, written by `make eco1-views` in build G2 (the GDS carries its date; the abstract is `views/channel_tracker_eco1.lef`, equal to 1.0.1's):

| File | SHA-256 |
| --- | --- |
| `channel_tracker.gds` | `f1d0481b1cad4911ef5e167c9002907f087c63535820a69056cdb3e1eb7b4b28` |
| `channel_tracker.v` | `9f326a1c128e63e3e4a29c9e9f64ea461045d33f35f3e50163b0cbccb70a26b0` |
| `channel_tracker_physical.v` | `213cd53e3070805284f56024076901473af37a1bceda90f033c4ece8c362bd16` |
| `channel_tracker_fast_1p32V_m40C.spef` | `64c72d6af0280a66e240fe6da807392f21896d486a043e1e6f48a43499522af4` |
| `channel_tracker_slow_1p08V_125C.spef` | `119fa24544043f1c9edd3363a3fff2c9586e21e1a7fbd36187103c06a77a44f5` |
| `channel_tracker_typ_1p20V_25C.spef` | `919f0eda7f2dacc50b3fba6d77f3039a3d4edc91e8155861e902f913d125235c` |
| `channel_tracker_func.sdc` | `496d24fdc9875b2adb1578cb1f273b410533bcd2bb3bb233b71980996b162caa` |
| `channel_tracker_shift.sdc` | `fe39f0e16cd67955a0c2ac0b7be6eb200560f4f19766665344589a9943dfe0b1` |
| `channel_tracker_fast_1p32V_m40C.lib` | `abf1332cb271ad8da5eef740481b35a260caca6eb3c3b89264e40e7ccf812777` |
| `channel_tracker_slow_1p08V_125C.lib` | `a4ad13425e8cc121d9bdeee20ce253dc884c3fc09cf3373dcf253a052cf4b026` |
| `channel_tracker_typ_1p20V_25C.lib` | `d54f2d4f664fd066c342952d1c2ac2adda30683b4079013dd0d406557c5b3eed` |

Open for 1.1: the setup margin of 0.0097 ns and the reroute cost of the ECO rounds of 1.0.1, the clock pins lumped in the Liberty models, the models for functional mode only, the two mutant survivors and the global-route database that differs in its bytes between builds, all as in 1.0.1. The router's checker holds clock nets to their non-default rule where 1.0.1's routes keep the LEF's spacing (196 places); the change routes with the rules taken off and puts those wires back unchanged, which is a workaround, not a fix of the routes. The change was built once on this machine (the same final database in a trial on a copy of build F's stages, at 6 threads against 7). `make eco1-signoff` was not run from an empty build/ in one go: build G made 1.0.1 from empty, and build G2 ran the 1.1 part on a copy of its stages, where make found every stage of 1.0.1 up to date by content.

## Release 1.0.1

Release 1.0.1 is commit a75ec9b. The design, its RTL, floorplan and targets are those of release 1.0; the flow and the delivery changed:

- Every OpenROAD and Yosys step runs from a fixed path with a fixed environment (`flow/tool_env.sh`, f4f43a4), since OpenROAD's results followed the checkout's path and the environment through the addresses of its objects; before, two placements at different paths mirrored two cells differently, and the builds parted from there (`runs/repeatability.rst`).
- The Liberty models left sign-off's `rebuilt` comparison and the repository (a29e243); they are delivered from the release build with their SHA-256 below. The abstract stays committed and compared; it was committed again from the builds of this release (3da23cb), since two input pins' antenna gate areas follow the netlist.
- The second ECO round aims setup at 0.14 ns and hold at 0.10 ns, instead of 0.06 and 0.08 ns, to cover its reroute's measured cost (5ff32ac); each ECO round and extraction writes its estimates, its extracted slacks and the cost between them (`reroute_cost.txt`); the route stage keeps the database and SHA-256 of each of its steps.
- A rule that split the nets of drive-1 gates in the ECO rounds was tried and taken out (cab9920, cd73d53): it made the second round end at -0.137 ns (`runs/release_1_0_1.rst`).

Builds: F (`/var/cache/channel_tracker/F/tree`, login environment, 15 processors) and F2 (a longer path, `env -i` with seven variables, `taskset -c 0-7`), both `make signoff THREADS=7` from an empty build/, begun at f4f43a4 and taken from the ECO rounds on again at cd73d53. Every stage database but the global route's is byte-identical between them (that one differs in its bytes only), the final one (SHA-256 03c825b6f4eaa358...) included, and so are their figures:

| Figure | Build F | Build F2 |
| --- | --- | --- |
| Routed, extracted: setup WNS, TNS; hold | -0.365, -1.727 ns; -0.113 ns | the same |
| First ECO round, extracted | -0.072, -0.445 ns; hold +0.011 ns | the same |
| Second ECO round, extracted | +0.010 ns; hold +0.046 ns | the same |
| Sign-off: setup at `slow_1p08V_125C`, hold at `fast_1p32V_m40C` | +0.0097 ns, +0.046 ns | +0.0097 ns, +0.046 ns |
| Power at `typ_1p20V_25C`; IR drop | 102.19 mW; 0.13% | 102.19 mW; 0.13% |
| Standard cells without fill | 64,472, 993,792 um2 | the same |
| DRC, LVS | 0 violations (862 rules), clean | 0 violations (862 rules), clean |
| Verdict | recorded run at 3da23cb: SIGNOFF PASS, 30 checks passed; release run at a75ec9b (`SIGNOFF_ARGS=--release`): SIGNOFF PASS, 31 checks passed, record within bounds, 590 main DRC rules | `make signoff` at a75ec9b: SIGNOFF PASS, 31 checks passed, record compared with build F's and within bounds, 862 DRC rules |

SHA-256 of the release files, written by `make views` in build F (the GDS carries the date it was written, so a rebuild gives another sum for it; the Liberty models of build F2 have the same sums):

| File | SHA-256 |
| --- | --- |
| `channel_tracker.gds` | `18fcab81392bb45ff273b4716edb3cd27cad5b01a1ad22c996fd8262cbe88a97` |
| `channel_tracker.v` | `b5632c7c5597ca944659af7d115c1834ae3cb978201d56b36d6505c113d67a3e` |
| `channel_tracker_physical.v` | `4f51d48a30c576e93c71571c72e420d0652158005129a5e03fe498389de0d95b` |
| `channel_tracker_fast_1p32V_m40C.spef` | `131ce3ebb929069527f217f4df0d13af61eead0495b06c6432211a58357d8953` |
| `channel_tracker_slow_1p08V_125C.spef` | `7b0c1e35617d2c8deeae9fe98993d1105641d28f0cc7dd4e978d87152d887bb6` |
| `channel_tracker_typ_1p20V_25C.spef` | `6c5c315c90effc5c3e3d78009047d0ea6d12658ff090b5a7cd1c0dbc9684e4da` |
| `channel_tracker_func.sdc` | `0e2c49f8f4a0df997e03b1f92fbf447e0867d8846014fdffcb22eee7f1329ef7` |
| `channel_tracker_shift.sdc` | `d50f05f217a8157b006520f185d57203ea819a6d28fdcef10167f2bda1f4782a` |
| `channel_tracker.lef` | `83d878332112b56b2feb88a5fdb1e148a6bbe60b5ab87ed01c3c38d1eca54cd1` |
| `channel_tracker_fast_1p32V_m40C.lib` | `4a1b42b7dd81579d41a56123c9d31deecf9580cc3c8342d617cf6b23ccc45cbc` |
| `channel_tracker_slow_1p08V_125C.lib` | `9c47cd929071bbe52142e8cd0de6166c11277488f9a2a375cd108becf9840549` |
| `channel_tracker_typ_1p20V_25C.lib` | `3d883865040e277e943f51496d35c5c0f58e1b197674a25cc54352007894f6dc` |

Open at release: the items listed under "Status".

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
| `make check-base-layers GDS=<file>`, `make compare-gds GDS_SECOND=<file>` | base layers of a GDS against release 1.0.1's digest; layer table of two GDS files |

The metal-only ECO of release 1.1 (`flow/eco1.mk`, `flow/eco1.tcl`, `flow/eco1_nets.py`, `flow/eco1_paths.tcl`, `flow/eco1_picture.tcl`, `eco/strict_threshold.patch`, `signoff/channel_tracker_eco1.toml`, `designs/channel_tracker_eco1.json` and `tests/cases_1_1`) stays in the tree outside the build and CI. It runs at commit f92ca70, whose `make eco1-signoff` rebuilds release 1.0.1 and makes release 1.1 from it; at later commits `rtl/` already holds the strict threshold, so its patch no longer applies.

A stage reruns only when the content of its inputs changes. `build/` must be a folder of the tree, not a link (a scratch folder bind-mounted on it serves), since every OpenROAD and Yosys step runs through `flow/tool_env.sh` from a fixed path with a fixed environment, so that its result does not follow the checkout or the machine.

## Runs

`runs/runs.rst` keeps the table of runs and `runs/*.rst` a record of each run that decided something.
