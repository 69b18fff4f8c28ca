Clock tree skew and SRAM lead
=============================

At ab34e37 the worst setup path, from the butterfly products of ``u_engine.units[1]`` to ``u_engine.difference_word``, had 0.30 ns between its launch and capture clocks (2.301 and 2.002 ns at ``slow_1p08V_125C``) and 0.20 ns once the shared part of the two clock paths is credited. ``flow/skew_report.tcl`` reports the insertion delay of each clock gate's flops, the skew on the engine's 200 worst setup paths and the clock nets of longest reach, at one corner, on an SPEF, at global route (``GLOBAL_ROUTE=1``) or on the placement estimate.

Cause
-----

The tree builder moves each clock gate to the centre of its sinks and centres one H-tree there. On the floorplan of the third pass the engine's flops lay in the channel and in the band north of the second bank row, so the centre of ``u_engine.u_clock_gate`` fell into that row, and the obstruction-aware builder moved every branch point below the third level onto the north edge of ``u_bank2`` (y = 544 um). The last buffers then drove leaf buffers in the channel up to 630 um away around the macro (``clkbuf_6_1__f_u_engine.engine_clock`` at (350, 544) to ``clkbuf_leaf_9`` at (34, 230)), and on the final database those leaves arrived at 2.58 ns against 2.18 ns for leaves near their branch point. The placement estimate takes such a net as straight, so the builder's balance was off once routed: the engine's flops spread over 0.29 ns on the estimate and 0.54 ns on sign-off's extraction.

On the square floorplan no macro lies among the engine's flops, yet the obstruction-aware builder still put every branch point of the engine's tree, from the root buffer down to the fifth level, in a line at y = 885 to 922 um, along the south edge of ``u_bank2``'s halo, and drove the leaves from there (``clkbuf_6_26__f_u_engine.engine_clock`` at (987, 907) reached 1,128 um). The engine's flops spread over 0.54 ns on the estimate of the tree stage.

The SRAM branch is built by hand after the tree. Its nets from ``sram_clock_root`` to the two side buffers run about 1,300 um, and on the third pass's floorplan one of them took 1.0 ns after global route against 0.5 ns in the placement estimate on which the lead is tuned, so the banks' lead came out 0.07 to 0.23 ns below the tuned value.

Fix
---

The tree is built without the obstruction-aware mode (a388dea). Leaves of the SRAM branch within 300 um of each other share a ``buf_8``, and every load of the branch over 600 um from its driver is reached through ``buf_8`` repeaters at most 600 um apart (26d4ce9).

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner, ns
     - Obstruction-aware tree
     - Without it
     - Without it, SRAM repeaters
   * - Engine flops, insertion delay and spread, tree stage estimate
     - 2.307 to 2.842, 0.536
     - 1.910 to 2.109, 0.199
     - not reported
   * - Skew on the engine's 200 worst paths, mean and largest, tree stage estimate
     - 0.114, 0.485
     - 0.057, 0.228
     - not reported
   * - Ungated flops on ``clk``, spread
     - 0.597
     - 0.349
     - not reported
   * - Registers' mean clock arrival
     - 2.482
     - 1.952
     - 1.889
   * - SRAM lead after the tree stage's tuning, estimate
     - 0.860 to 0.878
     - 0.700 to 0.817
     - 0.464 to 0.632
   * - Setup WNS and TNS after global route and its repair
     - -0.548, -24.5
     - -0.480, -18.3
     - -0.412, -15.6
   * - Hold WNS after global route and its repair
     - -0.261
     - -0.307
     - -0.035

The first column is the tree stage of the run of d16491a (obstruction-aware tree on the placement of a91c190), the second a trial of a388dea's tree stage on the same placement. The global route figures of the second and third columns are on the placement of 0b138b0, the third from a trial of 26d4ce9's tree stage. The worst hold paths at global route without the repeaters all end at SRAM data inputs (``u_engine.bank_write_data[80]`` to ``u_bank2`` at -0.307 ns), where the lead that the estimate gave did not survive routing. With the repeaters the estimate gives a lower lead but the routed one holds.

Not done
--------

A split of gated clock nets at wide macro rows was built and judged at global route on the third pass's floorplan (engine spread 0.539 to 0.242 ns), but the square floorplan has no macro row among any gate's flops, so it is not in the flow. The SRAM lead after detailed routing and the ECO is in the run record of the closing run.
