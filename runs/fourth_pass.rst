Fourth full pass
================

The fourth pass builds the square floorplan (run record "Engine floorplan"), the tree without the obstruction-aware mode and with repeaters on the SRAM branch (run record "Clock tree skew and SRAM lead"), the flow's extraction made equal to sign-off's (run record "Flow and sign-off extraction") and 67 spare sets. One run was made from an empty build at 1af7b22 with ``THREADS=7``. The runs of the later commits reuse its stages up to the last one whose inputs are unchanged. Its first ECO round was run again at 5387e47, whose ``eco.tcl`` had changed, and came out byte-identical to the first run's, so the flow repeats exactly at a fixed thread count on one machine. On another machine the detailed route of the same inputs came out different (run record "Closing runs from an empty build").

.. image:: fourth_pass.png

.. list-table::
   :header-rows: 1

   * - Figure
     - 1af7b22, from an empty build
     - 5387e47, second ECO round
     - Third round, both corners (f4caa34)
     - Third round, fast corner alone (e26b6a0)
     - Hold patch after the second round (e64f80c)
   * - Setup WNS after placement, ns
     - 0.009
     - same placement
     - same
     - same
     - same
   * - Registers' mean clock arrival after the tree, slow, ns
     - 1.901
     - same tree
     - same
     - same
     - same
   * - Setup WNS and TNS after global route and repair, ns
     - -0.555, -26.6
     - same route
     - same
     - same
     - same
   * - Setup WNS and TNS, routed, before the ECO, ns
     - -0.228, -0.768
     - same route
     - same
     - same
     - same
   * - Setup and hold WNS after the first ECO round, ns
     - -0.075, -0.054
     - same
     - same
     - same
     - same
   * - Setup WNS, hold WNS at the fast corner, final stage, ns
     - -0.075, -0.018
     - +0.030, -0.004
     - +0.013, -0.009
     - +0.029, -0.012
     - +0.029, +0.028
   * - Sign-off
     - SIGNOFF OPEN, 27 passed, slack open: setup -0.0747 ns (5 endpoints), hold -0.0544 ns (slow) and -0.0184 ns (fast)
     - SIGNOFF OPEN, 27 passed, slack open: hold -0.0042 ns at one endpoint (fast, both modes), setup +0.0302 ns
     - not run
     - not run
     - SIGNOFF PASS, 29 passed
   * - Standard cells without fill, area
     - 64,124, 988,478 um2
     - 64,438, 990,864 um2
     - 
     - 
     - 64,440, 990,878 um2
   * - Power at the typical corner, sign-off
     - 102.11 mW
     - 102.26 mW
     - 
     - 
     - 102.26 mW

The flow's final stage and sign-off agreed on the worst slack to the digit that the flow prints, at both corners (-0.075 and -0.054 ns at 1af7b22). DRC (1,280 s), LVS (535 s), routing, parasitics, electrical limits and every other check passed in the run of 1af7b22. Its own checks passed apart from the scan-shift check, which counted the 67 spare flops as flops on no chain. The spares are on no chain by design, so ec19c4f leaves them out of that count.

Cause
-----

The engine no longer holds the worst paths. After the first ECO round the five setup misses were paths of drive-1 logic in the bin input and the demapper (``u_bin_input.beat_context[1]`` to ``bin_tready``, -0.075 ns), which sizing can't shorten, and the hold misses were SRAM data inputs whose lead had dropped to 0.56 to 0.60 ns with the better-balanced tree::

    fail setup/func/slow_1p08V_125C: -0.074692 ns, u_bin_input.beat_context[1]$_DFF_P_/Q to bin_tready$_DFF_PN0_/D; 5 of 14678 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.054325 ns, u_engine.bank_write_data[78]$_DFF_P_/Q to u_engine.u_bank2.u_macro/B_DIN[14]

The first round's repair had put every endpoint at +0.001 ns setup and +0.030 ns hold on its estimates, and its own reroute of 662 nets moved them. A second round on the extraction of the first, with a hold margin of 0.08 ns, put six flops behind useful-skew buffers and ended at +0.030 ns setup, with one hold miss of 4 ps at ``B_DIN[15]`` of ``u_bank0`` at the fast corner, which its repair had counted at over 0.08 ns. A third round of both corners left the same pin at -0.009 ns (f4caa34). A third round that loads the fast corner alone and repairs hold only (e26b6a0) saw that pin above its margin of 0.05 ns in its own session, changed 4 cells and left the pin at -0.012 ns after extraction. Why the ECO session reads this pin about 0.07 ns better than the fast corner's report on the same database was not found. Neither third round was kept. The last miss was closed instead by a patch stage after the second round (e64f80c). It times the second round's extraction in a session of the fast corner alone with the SPEF read before and after the SDC, which is how sign-off and the corner reports time it, and gives every macro input with less than 0.03 ns of hold a ``buf_1`` beside its pin. Only the new buffers are legalized and only their nets are routed again, so the rest of the layout is left as it was::

    before the patch: hold WNS -0.004 ns
    hold patch: u_engine.u_bank0.u_macro/B_DIN[15] at -0.004 ns behind hold_patch0
    hold patch: u_engine.u_bank1.u_macro/B_DIN[4] at 0.022 ns behind hold_patch1

The final stage then read setup +0.029 ns and hold +0.084 ns at the slow corner and +0.028 ns at the fast one.

The sign-off run of 5387e47 reused the stages of the run of 1af7b22 up to the routed database, ran both ECO rounds, the final stage, GDS, the views and sign-off with ``--record``, and its own checks all passed (four-state simulation, scan shift over 8 chains, utilization, hold buffer share, pins and layers, the cell check, the floorplan and engine region checks, and both view checks). Its tree differs from 411069f only in documents and in ``runs/signoff.csv``. Lines of sign-off's slack check::

    fail hold/func/fast_1p32V_m40C: -0.004206 ns, u_engine.bank_write_data[15]$_DFF_P_/Q to u_engine.u_bank0.u_macro/B_DIN[15]; 1 of 14584 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.0042 ns, the same path

The sign-off run of dccc59a reused the same routed database and both ECO rounds, ran the hold patch, the final stage, GDS, the views and sign-off with ``--record``, and ended SIGNOFF PASS with 29 checks passed: setup +0.0293 ns at ``slow_1p08V_125C``, hold +0.0284 ns at ``fast_1p32V_m40C``, power 102.26 mW at ``typ_1p20V_25C``, DRC in 1,162 s. Both view checks of that run passed (Liberty models against flat timing at the three corners, LEF against GDS). Its other own checks were still running when the machine that ran them was replaced, and their results were not read.

Not done
--------

The SRAM lead of the banks is 0.56 to 0.60 ns at the slow corner, below the planned 0.8 to 0.9 ns (see the specification's section "Floorplan" for the window that sign-off's slack now supports). Each ECO round reroutes every net that it touches, and the router also moves neighbours, so a round can undo a margin of the one before it. The CI run covers the flow to placement only.
