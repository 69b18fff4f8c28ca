Release 1.2: two RTL mends and a new layout
===========================================

Release 1.2 mends two faults of release 1.1 on legal input. Both are in logic that release 1.0.1 shares, and neither can be made in metal on the spare cells of release 1.0.1, so the block is laid out again from synthesis with the flow of release 1.0.1.

The faults
----------

A context's lock falling in the middle of one of its symbols, by an APB reset or a write of 0 to its ``ENABLE`` bit, left the scheduler's record of the gate's open load batch stale. The scheduler decided for each issued bin, from the live lock, whether the bin loads the transform banks (``loads[c] = slot_training[c] || locked[c]``). Once the copy that disables the context had arrived, the rest of the symbol loaded nothing, so ``record_valid``, ``record_context`` and ``record_group``, which only loading bins update, outlived the symbol, while the gate closed its batch at the symbol's last bin. The context's next training symbol then matched the stale record at bin 1 as a merge, was charged no batch entry and opened one all the same. In simulation of release 1.1's RTL the gate's assertion stopped the run (``reliability_gate: uncharged bin 1 of context 0 opens a batch``), and without assertions the load credits counted one entry more than the ring holds, a later symbol's last batch was lost, no job was armed and the update-pending flag never cleared.

The scheduler now keeps ``symbol_locked`` for each context: the live lock between symbols, held from the symbol's first issued bin to its last. Loads, the LLR zeroing and the gate's reliability access all take it from the bin's tag, and no other unit reads the live lock for a bin. A symbol is therefore loaded, demapped and gated as a whole with one lock, and the record is cleared by its last bin as before.

A rejected bin loads the estimate word that it was demapped with, but the inverse transform rounded its sum and its product half up. On an all-rejected context (threshold 15) the bias went round the loop in every data symbol. A trial of the model's arithmetic on the static three-tap channel of the test plan moved the estimate by about 500 LSB in 100 symbols and 5,000 in 1,000:

.. list-table::
   :header-rows: 1

   * - Rounding of the inverse transform
     - Three taps, weight 3, drift after 100 / 1,000 symbols (LSB)
     - Eight taps, ``trunc_length`` 64, weight 3, drift after 500 / 1,000 / 2,000 symbols (LSB)
   * - sum and product half up (release 1.1)
     - 499 to 515 / 4,939 to 5,025
     - 1,106 to 1,218 / 2,177 to 2,433 / 4,240 to 4,686
   * - sum half to even, product half up
     - 3 to 6 / 3 to 6
     - 407 to 472 / 838 to 972 / 1,723 to 1,822
   * - sum and product half to even (release 1.2)
     - 4 to 8 / 4 to 8
     - 2 to 5 / 2 to 5 / 2 to 5

The ranges are over four random tap phases (three for eight taps). With both inverse roundings half to even, the drift stayed at 11 LSB or less over 2,000 all-rejected symbols on every channel tried (1 to 8 taps, ``trunc_length`` 2 to 64, weight 0 to 15), and rounding the forward product and the smoothing half to even as well gave drifts in the same range (0 to 11 LSB), so those two keep their half-up rounding. These figures come from a script outside the repository that replayed the model's transforms and smoothing with each rounding, and the model tests of the test plan (section "Release 1.2") hold a bound of 12 LSB on five channels of the same kinds. The RTL mend is small: ``halve_sum`` takes the dropped bit as carry only when the kept lowest bit is one, and a tie of the product (the thirteen bits below the kept ones all zero after the half is added) clears the kept lowest bit.

Both mends are in commit 4ac9093, which also brings release 1.1's strict threshold into ``rtl/``. The bench cases and model tests that show each fault on release 1.1's RTL and pass on release 1.2's are in the test plan (section "Release 1.2").

Layout
------

Build H (``/var/cache/channel_tracker/H/tree``) ran ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` from an empty build/ at 4ac9093. Synthesis gave 49,859 cells without ABC's buffers (49,593 at release 1.0.1), placement -0.014 ns of setup (against -0.068 ns at 1.0.1) and the clock tree -0.017 ns, with hold met at both corners. The route stage then stopped:

.. code-block:: text

   global route, before repair: setup WNS -1.456 ns, TNS -293.248 ns, hold WNS -0.708 ns
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR GRT-0116] Global routing finished with congestion.
   violation type: Vertical congestion
       srcs: net:u_engine.u_bank3.clock net:shared_sg13g2_tielo_net75
       comment: capacity:11 usage:201 overflow:190

The full global route had no overflow on any layer. The incremental route that follows the repair ended with 190 and 197 tracks of overflow in two gcells beside ``u_bank3``'s clock pin. Hold repair at global route had taken an hour and 920 rounds, from -0.708 to -0.520 ns. The worst hold path at the fast corner was a scan hop from ``u_update.buffer_data[246]`` (clock 0.861 ns, behind the update unit's clock gate) to ``u_gate.entry_data[2][52]`` (1.712 ns on the register tree), where the tree stage had met hold at every endpoint. On the global routes the register tree's upper nets carry 150 to 250 fF and take 0.1 to 0.17 ns of wire each at the fast corner, so the gated and the register trees part by up to 0.9 ns until the clock wires are extracted.

Two changes followed. The route stage routes every net again when the incremental route ends with overflow (10b2b3d), and it leaves hold to the ECO rounds, which repair it on extracted parasitics (be23eb4). Build H2 (``/var/cache/channel_tracker/H2/tree``) took build H's stages up to the clock tree, whose inputs are the same, and ran ``make signoff`` from the route stage on. Build H, started again at 10b2b3d with hold repair at global route, was stopped in that repair after about 50 minutes.

In H2 the incremental route after the setup repair ended without overflow, so the fallback was not used. The route stage took 41 minutes and ended with 0 router violations. Its extraction read -0.497 ns of setup and -22.3 ns of TNS at the slow corner, and -0.324 ns of hold at the fast corner. The first ECO round took setup to -0.417 ns and TNS to -10.1 ns, and hold to -0.020 ns. Every one of the worst endpoints (``u_bin_input.slot_count``, ``occupancy``, ``u_scheduler.expected_bin`` and ``job_slot_length``) was launched by ``load_credit_return[1]``:

.. code-block:: text

   setup slow u_bin_input.slot_count[13]$_DFF_PN0_/D -0.4174 load_credit_return[1]$_DFF_PN0_/Q 2.4672 2.0471
   setup slow u_bin_input.slot_count[30]$_DFF_PN0_/D -0.3967 load_credit_return[1]$_DFF_PN0_/Q 2.4672 2.0662

The register takes its clock at 2.467 ns from ``clknet_leaf_97_clk_regs``, 0.42 ns after the input-stage registers that it feeds, and its own input path had +0.36 ns. Sizing could not make up the skew, and useful skew at the capture side leaves endpoints under -0.15 ns alone. The second round therefore moves such a launching register to the nearest leaf of its own tree whose registers take the clock at least 0.2 ns earlier, when its inputs keep 0.05 ns after the gain (4baee5b, one register a pass since 15a341f). The first round, whose setup margin is 0, skips the step, so its database stood and its stamp was renewed by hand for the new ``flow/eco.tcl``. In the second round four registers moved, each about 0.30 ns earlier:

.. code-block:: text

   launch skew: load_credit_return\[1\]$_DFF_PN0_ starts 33 misses, moved from clknet_leaf_97_clk_regs (2.467 ns) to clknet_leaf_98_clk_regs (2.164 ns), 59 um away
   launch skew: _192214_ starts 31 misses, moved from clknet_leaf_97_clk_regs (2.466 ns) to clknet_leaf_98_clk_regs (2.164 ns), 44 um away
   launch skew: _192215_ starts 17 misses, moved from clknet_leaf_97_clk_regs (2.467 ns) to clknet_leaf_98_clk_regs (2.164 ns), 60 um away
   launch skew: load_credit_return\[0\]$_DFF_PN0_ starts 14 misses, moved from clknet_leaf_95_clk_regs (2.473 ns) to clknet_leaf_96_clk_regs (2.167 ns), 57 um away
   launch skew: 4 registers moved
   after the repair, before the reroute: setup WNS 0.091 ns, TNS 0.000 ns, hold WNS 0.100 ns

The reroute of the second round (1,217 new or resized cells, 2,433 nets) left +0.016 ns of setup at the slow corner and +0.011 ns of hold at the fast corner, where three SRAM inputs were under 0.03 ns. The patch stage put a ``buf_1`` beside the driver of each (``u_engine.u_bank0`` ``B_DIN[9]`` at +0.028 ns, ``B_DIN[7]`` at +0.021 ns and ``u_symbol_buffer`` ``A_DIN[11]`` at +0.011 ns), and the final stage read +0.016 ns of setup and +0.056 ns of hold, with 65,506 standard cells (1,000,652 um2) without fill. The abstract of the views differs from release 1.0.1's only in the antenna gate areas of five input pins, and it is committed (430520c).

The sign-off run of build H2 (``make signoff SIGNOFF_ARGS=--record`` at 15a341f with the abstract of 430520c) ended SIGNOFF FAIL with 29 checks passed, ``slack`` (+0.016 ns setup, +0.056 ns hold), ``drc`` (1,413 s) and ``lvs`` among them, and the own checks passing. It failed ``electrical`` on fanout alone:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 104 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_98_clk_regs/X 9 (at most 8)

The launch skew had put three registers on ``clknet_leaf_98_clk_regs``. The step now takes only a leaf that drives fewer than 8 pins (9637dcd). Build H3 (``/var/cache/channel_tracker/H3/tree``) took build H2's stages up to the first round's extraction and ran the second round on. There ``_192215_`` went to ``clknet_leaf_96_clk_regs`` (2.167 ns, 92 um away) instead, and the round's estimate was the same, +0.091 ns of setup and +0.100 ns of hold.

After the reroute (1,217 new or resized cells, 2,433 nets, 0 router violations) H3's extraction read +0.015 ns of setup and +0.011 ns of hold. The patch stage buffered the same three SRAM inputs, and the final stage read +0.015 ns of setup and +0.055 ns of hold, with 65,505 standard cells (1,000,647 um2) without fill. The abstract is the committed one.

.. list-table::
   :header-rows: 1

   * - Stage, build H2 to the first round, H3 from the second
     - Setup WNS, TNS at ``slow_1p08V_125C``, ns
     - Hold WNS at ``fast_1p32V_m40C``, ns
   * - Placement (build H)
     - -0.014, -0.027
     - 
   * - Clock tree (build H)
     - -0.017, -0.057
     - +0.016
   * - Global route, before and after setup repair
     - -1.456, -293.248; -0.931, -127.699
     - -0.708; -0.729
   * - Routed, extracted (route stage 2,438 s)
     - -0.497, -22.345
     - -0.324
   * - First ECO round: estimate after the repair; extracted
     - -0.278; -0.417, -10.105
     - +0.030; -0.020
   * - Second ECO round with launch skew: estimate; extracted
     - +0.091; +0.015, 0
     - +0.100; +0.011
   * - Hold patch (three SRAM inputs) and final stage
     - +0.015, 0
     - +0.055

The recorded sign-off run of build H3 (``make signoff SIGNOFF_ARGS=--record`` at 9637dcd) ended SIGNOFF PASS with 30 checks passed (``frozen``, ``levels``, ``faults`` and ``record`` not applicable, the record written), and every own check passed: four-state simulation, scan shift over 8 chains, utilization (57.0% of the core, target 56.0%), hold-buffer share, pins, floorplan, engine region, the cell check of the final netlist and GDS, and the views against flat timing and the GDS.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 101 s
   PASS  slack        42 of 42 items passed, 108 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  lvs          11 of 11 items passed, 553 s
   SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path is ``u_gate.read_index[2]`` to ``u_engine.pending_data[39]`` (+0.0154 ns at ``slow_1p08V_125C``), and the worst hold ``u_engine.u_bank0`` ``B_DIN[18]`` (+0.0553 ns at ``fast_1p32V_m40C``), in both modes. Power on the workload is 102.82 mW at ``typ_1p20V_25C``, the static IR drop 0.14%, and DRC ran the 862 rules with the kit's extra ones without a violation.

Builds H to H3 made no release run (``SIGNOFF_ARGS=--release``) and no ``make signoff`` from an empty build/ in one go: they share their stages by content, and the first ECO round's database was kept with a stamp renewed by hand, as above. Build R, below, is that run.

Sign-off from an empty build
----------------------------

Build R (``/var/cache/channel_tracker/R/tree``, a fresh clone of a9cb367 with an empty build/) ran ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` in one go, from 06:09 to 08:13 (2 h 4 min), with no stage taken from another build and no stamp touched. Between the views and the sign-off run a script copied ``build/views/channel_tracker.lef`` into ``views/``; it was equal to the committed abstract, so the tree stayed clean. The make ended with exit status 0:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 80 s
   PASS  electrical   19 of 19 items passed, 78 s
   PASS  lvs          11 of 11 items passed, 430 s
   PASS  drc          3 of 3 items passed, 1134 s
   SIGNOFF PASS channel_tracker: 30 passed; not applicable: frozen, levels, faults, record
   check_floorplan: PASS
   PASS engine region
   view_compare slow: PASS
   view_lef_gds: PASS

DRC ran the 862 rules with the kit's extra ones (``ran 862 KLayout rules``). The record it wrote, ``runs/signoff.csv``, is byte-identical to the committed one, so ``git status`` showed no change after the run. Every own check of ``make signoff`` passed, as in build H3.

Stage by stage, build R gave the databases of builds H to H3 byte for byte (SHA-256 compared): the netlist, floorplan, grid, global and detailed placement and clock tree of build H, the detailed route and its extraction database of build H2, and the first ECO round, its extraction, the second round, its extraction, the patch stage and the final database (``b50d4e163993f33e...``) of build H3. The global-route database differs in its bytes, as between every pair of builds since release 1.0.1. The first ECO round, run at a9cb367 with the launch-skew step in ``flow/eco.tcl``, gave the database that build H2 made at be23eb4 without it, which confirms that the round skips the step. In the views, the netlists, Liberty models, mode SDCs and abstract equal build H3's; the SPEF files differ only in their ``*DATE`` line and the GDS only in the dates of its library record and its 302 cell records. The route stage's incremental global route ended without overflow, so its fallback to a full global route did not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS, TNS (ns, ``slow_1p08V_125C``)
     - Hold WNS (ns, ``fast_1p32V_m40C``)
   * - Placement
     - 358 s
     - -0.014, -0.027
     - ideal clocks
   * - Clock tree
     - 302 s
     - -0.017, -0.057
     - +0.016
   * - Route stage, extracted
     - 2,299 s and 152 s
     - -0.497, -22.345
     - -0.324
   * - First ECO round, extracted
     - 814 s and 146 s
     - -0.417, -10.105
     - -0.020
   * - Second ECO round, extracted
     - 865 s and 130 s
     - +0.015, 0
     - +0.011
   * - Hold patch and final stage
     - 291 s and 128 s
     - +0.015, 0
     - +0.055
   * - Sign-off run
     - DRC 1,134 s
     - +0.0154 (``u_gate.read_index[2]`` to ``u_engine.pending_data[39]``)
     - +0.0553 (``u_engine.u_bank0`` ``B_DIN[18]``)

Sign-off's figures are those of build H3: 880 and 357 cycles, die 2,945,760 um2, 49,850 cells as ``size`` counts them, power 102.8 mW at ``typ_1p20V_25C``, IR drop 0.135% and 0.122%, coverage 1,472 of 1,478 lines and 471 of 475 branches, and 24 of 24 gatesim items. The mutant check caught 29 of 30 mutants over all modules (build H3: 28 of 30) and 19 of 20 in control logic. The difference is ``u_gate.product_imag_low[4]`` stuck at 1, which sign-off's bounded proof ended as equivalent in this run and left a survivor in build H3's; the project's own proof of that mutant is in the test plan (section "Mutants").

Release run
-----------

Build R2 (``/var/cache/channel_tracker/R2/tree``, a fresh clone of 8858a72 with an empty build/) ran ``make signoff THREADS=7 SIGNOFF_ARGS=--release`` once, from 08:20 to 10:12 (1 h 52 min), beside build R's last stages and the CI run. make ended with exit status 0 and every own check passing:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 108 s
   PASS  lvs          11 of 11 items passed, 580 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS channel_tracker: 31 passed; not applicable: frozen, levels, faults

DRC ran the 590 main rules, which a release run of over 10,000 cells keeps to. Every figure of the record equals the recorded one (setup +0.01542 ns, hold +0.055332 ns, 102.82 mW, 32,218 timed endpoints). Every stage database and the Liberty models are byte-identical to build R's, the global route's aside, and so is the abstract, which stayed equal to the committed one. The mutant check caught 28 of 30 over all modules, with ``u_gate.product_imag_low[4]`` stuck at 1 a survivor again (build R: proved equivalent), and 19 of 20 in control logic.
