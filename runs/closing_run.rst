Closing runs from an empty build
================================

The sign-off record is taken from one ``make signoff`` run from an empty ``build/``. The run of dccc59a that passed (run record "Fourth full pass") reused the stages of earlier runs, so the flow was run again from an empty build, on a new machine, with ``THREADS=7``.

Empty-build run of 51d18a5
--------------------------

Two runs of 51d18a5 were started from empty builds side by side. Their routed databases are byte-identical (SHA-256 of ``route.odb`` d9eaf912...). Up to global route the figures equal those of the empty-build run of 1af7b22, whose stage inputs are the same: setup WNS +0.009 ns after placement, a mean register clock arrival of 1.901 ns after the tree, and -0.555 ns, TNS -26.584 ns after global route and repair. The detailed route is not the same as that run's, which was made on another machine: the extracted routed database read -0.243 ns setup, TNS -0.572 ns, and -0.170 ns hold, against -0.228 ns and -0.768 ns at 1af7b22. So the flow repeated exactly on one machine at a fixed thread count, and did not across the two machines; the cause inside the router was not looked into.

.. list-table::
   :header-rows: 1

   * - Stage, extracted
     - Setup WNS, TNS at ``slow_1p08V_125C``, ns
     - Hold WNS, slow and fast, ns
   * - Routed, before the ECO
     - -0.243, -0.572
     - -0.170, -0.128
   * - First ECO round (361 cells, 694 nets rerouted)
     - +0.006, 0
     - -0.044, -0.013
   * - Second ECO round (299 cells, 592 nets rerouted)
     - -0.001, -0.001
     - +0.097, +0.020

The second round began at +0.006 ns at ``bin_tready``, found no setup miss, and put 50 hold buffers in at its margin of 0.08 ns. The reroute of 592 nets then left the same path at -0.001 ns::

    Startpoint: u_bin_input.beat_context[0]$_DFF_P_
    Endpoint: bin_tready$_DFF_PN0_
      2.097   clock network delay (propagated), launch
      0.562   fanout29568/X (sg13g2_buf_1), 8 loads, 83 fF
      8.596   data arrival time
      1.906   clock network delay (propagated), capture
     -0.001   slack (VIOLATED)

The next three endpoints were input paths from ``llr_tready`` at +0.016 to +0.021 ns. Both runs were stopped once this was read, one in its hold patch stage and one in its second round, since the hold patch repairs only hold at the SRAM inputs and could not close this miss.

Setup margin in the second round (1883c9d)
------------------------------------------

The second round now aims setup at +0.03 ns: setup repair and useful skew take every endpoint under that margin, and hold repair keeps it (``ECO_SETUP_MARGIN=0.03``). The first round is unchanged, and its result came out byte-identical to that of 51d18a5. The margin covers the swing of the round's own reroute, which moved ``bin_tready`` by 0.007 ns here and the first round's endpoints by up to 0.076 ns at 1af7b22.

In the second round, sizing took ``bin_tready`` from +0.006 to +0.015 ns on its estimates, and the flop then took its clock through a ``buf_4`` (useful skew). Hold repair put in 50 buffers, as before. The round changed 302 cells and rerouted 598 nets.

.. image:: closing_run.png

.. list-table::
   :header-rows: 1

   * - Stage, extracted
     - Setup WNS at ``slow_1p08V_125C``, ns
     - Hold WNS, slow and fast, ns
   * - First ECO round (as 51d18a5)
     - +0.006
     - -0.044, -0.013
   * - Second ECO round
     - +0.061
     - +0.097, +0.021
   * - Hold patch, final stage
     - +0.061
     - +0.057, +0.010

The hold patch gave ``B_DIN[4]`` of ``u_bank1``, the one macro input under its threshold of 0.03 ns, a ``buf_1`` beside the pin, and the pin's slack fell from +0.021 to +0.010 ns. The buffer added 0.079 ns to the path, but its slower edge at the pin raised the macro's hold time from 0.283 to 0.377 ns (the path's report at the fast corner before and after the patch). The patch stage does not check that a buffer improves the pin, and it is listed as a weakness of the flow below.

Sign-off
--------

Two runs signed off the same final database. Their final databases are byte-identical (SHA-256 of ``final.odb`` 84d17402...), as are their second rounds.

- The release run: a build begun empty at 51d18a5, whose ECO rounds and later stages were rebuilt at 1883c9d, and ``make signoff SIGNOFF_ARGS=--release`` at 2b34009, which differs from 1883c9d only in the committed views that this build wrote. SIGNOFF PASS, release, 31 checks passed (frozen, levels and faults not applicable), and every own check passed.
- The recorded run: ``make signoff SIGNOFF_ARGS=--record`` from an empty build at 1883c9d, with the tree moved to 2b34009 before its sign-off step began, so that the committed views were those of this database. No stage reads ``views/``. SIGNOFF PASS, 30 checks passed (frozen, levels, faults not applicable, and record, which this run wrote), with the same setup and hold slack, power and areas, and every own check passed. This run, not being a release, also ran the kit's extra DRC rules, in 1,350 s, with no violation. Its figures are in ``runs/signoff.csv``.

Figures of the release run::

    setup/func/slow_1p08V_125C: 0.061471 ns, u_engine.load_written$_DFF_PN0_/Q to u_engine.bank_write_data[74]$_DFF_P_/D
    hold/func/fast_1p32V_m40C: 0.010147 ns, u_engine.bank_write_data[36]$_DFF_P_/Q to u_engine.u_bank1.u_macro/B_DIN[4]
    hold/shift/fast_1p32V_m40C: 0.010137 ns
    power 102.26 mW at typ_1p20V_25C (test=workload), IR drop 0.224 % VSS, 0.127 % VDD
    DRC 0 violations (590 rules, 652 s), LVS clean (167,957 instances, 62,543 nets), 0 router violations
    wire length 3,401,714 um, cell area 990,873 um2 (64,432 standard cells without fill), 49,693 logic cells

The own checks of the release run: four-state simulation, scan shift over 8 chains, utilization (56.6% of the core), hold buffer share (1.15%), pins and layers, the cell check, the floorplan and engine region checks (100% of the engine area in its region), the Liberty models against flat timing at the three corners (worst difference 2.1 ps, on the late clock to output at ``llr_tdata[2]``), and the LEF against the GDS (189 pins, 240 shapes): all passed.

Twiddle table without its unused column (trial, not landed)
-----------------------------------------------------------

The twiddle table's generator writes a third column, -S(m), that the engine leaves unconnected. A change that drops it from the generator, the table and the engine's instance passed the bench, coverage and mutants (``signoff run --only design,bench,mutants,coverage``: 880 and 357 cycles, 28 of 30 and 19 of 20 mutants caught), and synthesis gave 49,665 logic cells against 49,702. The netlist is not the same, so its layout was built from an empty build on top of bf3409e with ``make eco-second-routed THREADS=7``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Current netlist (51d18a5, 1883c9d)
     - Without the column
   * - Setup WNS, TNS after placement, ns
     - +0.009, 0
     - -0.396, -1.249
   * - Setup WNS, TNS after the tree, ns
     - -0.002, -0.002
     - -0.191, -0.899
   * - Setup WNS after global route and repair, ns
     - -0.555
     - -0.931, at ``bin_tready``

The route stage stopped there, at its development limit of -0.4 ns. The worst path after repair is the same ``bin_tready`` path as in the closing runs, 0.38 ns worse. The change was not landed: it would need its own closure, and its own views and sign-off, which this session had no time for.

Not done
--------

- The hold patch does not check its result, and made the one pin that it patched worse (above). A patch that keeps a buffer only where the pin's slack rises, or that drives the pin with a stronger cell, is the next change.
- Hold inside the block is met by 0.010 ns at the fast corner, less than the 0.028 ns of the run of dccc59a.
- The twiddle table keeps its unused column (above).
- Detailed routing repeats on one machine at a fixed thread count, not across machines (above), so a rebuild elsewhere can end with other figures, as that of 51d18a5 did.

The twiddle table, the hold patch and the slow path to ``bin_tready`` were taken up later, in the run record "Release closure from an empty build".
