Release closure from an empty build
===================================

Release 1.0 needs the twiddle table without its unused column, and the trial of that change alone placed at -0.396 ns and stood at -0.931 ns after global route at ``bin_tready`` (run record "Closing runs from an empty build", section "Twiddle table without its unused column"). These changes went into this closure:

- 22f9479: the twiddle table holds C(m) and S(m) only.
- 0402844: the input stage's ready decision takes its queue-count tests from the count before the edge, so that ``bin_tready`` waits for the step of the count and not for its 7-bit sum. The change is proven equal to the decision before (``make proofs``; Verification, section "Equivalence of the ready decision"). The same commit puts the hold patch buffer beside the net's driver instead of beside the macro pin, and has the final stage time every patched pin again.
- e1f8d29: the second ECO round aims setup at +0.06 ns instead of +0.03 ns (below).
- 9b14d2f and 7769c12: a net that the extraction finds in pieces is routed again, without a flow antenna diode that hangs apart (section "Nets in pieces").

Two builds were started empty at 0402844 side by side with ``make views THREADS=7`` and ``ROUTE_SETUP_LIMIT=-0.8``, so that a global route between -0.8 and -0.4 ns went on to detailed routing (``make signoff`` sets no limit). Their routed databases are byte-identical, and so are their final databases after both were taken from the second round on at e1f8d29 (SHA-256 of ``final.odb`` 75df73e2...) and from the hold patch on at 7769c12 (c22609c5...).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at ``slow_1p08V_125C``, ns
     - Hold WNS, slow and fast, ns
     - 1883c9d, for comparison
   * - Placement
     - -0.068, -0.165
     - 
     - +0.009, 0
   * - Clock tree
     - -0.058, -0.159
     - fast +0.022
     - -0.002, -0.002
   * - Global route, before and after repair
     - -1.637, -370.540; -0.499, -49.511
     - 
     - -1.081; -0.555, -26.584
   * - Routed, extracted
     - -0.283, -1.482
     - -0.143, -0.051
     - -0.243, -0.572
   * - First ECO round (317 cells, 628 nets rerouted)
     - -0.053, -0.385
     - -0.011, -0.003
     - +0.006, 0
   * - Second ECO round, margin 0.03 ns (0402844; 344 cells, 702 nets)
     - -0.000, -0.000
     - +0.113, +0.051
     - +0.061, 0
   * - Second ECO round, margin 0.06 ns (e1f8d29; 347 cells, 721 nets)
     - +0.010, 0
     - +0.112, +0.051
     - 
   * - Hold patch (no pin under 0.03 ns, no buffer) and final stage
     - +0.010, 0
     - +0.112, +0.051
     - +0.061, 0; hold fast +0.010

After global route the worst endpoints were ``u_demapper.partial_low[3][16]`` (-0.499 ns) and ``u_bin_input.slot_count[26]`` (-0.497 ns); ``bin_tready`` was no longer among the 80 worst. Global route left no gcell over its capacity; the engine region's Metal2 was at 90% on average with 6,220 gcells over 90% (``build/route/groute_summary.txt``).

After the first round, the 10 endpoints under 0 were eight of ``u_scheduler.job_slot_length`` and ``job_slot_weight``, which the second round had to close, and two of ``u_bin_input.slot_count``. With a margin of 0.03 ns the second round's setup repair ended at +0.023 ns on its estimates (16 pin swaps and one resize; it does not buffer), useful skew put ``slot_count[41]`` behind a ``buf_4``, hold repair put in 199 buffers, and the extraction after the reroute of 702 nets read -0.000 ns at ``job_slot_length[20]``. With 0.06 ns, repair worked on 28 endpoints instead of 13 (23 swaps, three resizes), useful skew took ``slot_count[41]`` and ``slot_count[55]``, and the same endpoint read +0.010 ns. The worst path at the final stage::

    Startpoint: u_bin_input.oldest[3]$_DFF_PN0_
    Endpoint: u_scheduler.job_slot_length[20]$_DFF_PN0_
      2.096   clock network delay (propagated), launch
      0.361   _117617_/Y (sg13g2_nand2_1), 43 fF
      0.350   fanout29418/X (sg13g2_buf_4), 8 loads, 78 fF
      8.576   data arrival time
      1.885   clock network delay (propagated), capture
      0.010   slack (MET)

The path has 0.211 ns of clock skew against it, less 0.119 ns of reconvergence pessimism, and a ``nand2_1`` driving 43 fF that setup repair left at drive 1. Neither was worked on further.

.. image:: release_run.png

Hold patch
----------

No macro input was under the patch threshold of 0.03 ns at the fast corner (the worst was +0.051 ns at ``B_DIN[28]`` of ``u_estimate``), so this closure put in no patch buffer, and the final stage had no pin to time again. The new patch was therefore run on the database of 1883c9d, whose one short pin was ``B_DIN[4]`` of ``u_bank1`` at +0.021 ns: the patch stage, the final stage and the corner report of the fast corner at e1f8d29, each with one thread, on the second round's database of that run.

The buffer went beside ``u_engine.bank_write_data[36]``, about 300 um from the pin, and the pin's hold slack at the fast corner rose from +0.021 to +0.168 ns on the extraction after the patch (``hold patch: u_engine.u_bank1.u_macro/B_DIN[4] 0.021 ns before, 0.168 ns after``). The fast corner's hold WNS of that database rose from +0.010 ns (the buffer beside the pin, 1883c9d) to +0.039 ns, at ``B_DIN[8]`` of ``u_bank0``, a pin that was not under the threshold. The slow corner was not timed in this test; setup into the macros has over 1 ns.

The check of the final stage was also run on the final database of 1883c9d with that pin listed at +0.021 ns before: it read +0.010 ns after and stopped the stage ("hold patch: 1 patched pins no better than before").

Nets in pieces
--------------

The first sign-off run of this database (at e9d1bd2) failed one check, parasitics: the tie net ``shared_sg13g2_tielo_net115``, which ties eight BIST and data inputs of ``u_bank1`` low and carries the eight antenna diodes that the route stage puts beside them, had "no or partial parasitics" at all three corners. In the extraction, the resistor from the pin of diode ``sram_antenna501`` ended on a node that no other resistor reached, in the flow's SPEF as in sign-off's, from the routed stage on. The wire itself is whole: its DEF has a Metal2 path from the diode's via at (209.76, 311.22) down to (209.76, 305.34), where four other segments of the net and a via meet, but the path is written as a path of its own, and OpenRCX did not join it there. That sign-off run was stopped after its parasitics result; its other results up to then passed.

``flow/spef_opens.py`` now lists every net whose resistor network does not join all its pins, and the pins apart from the driver's piece; it found this one net of 61,180 in the SPEF of the second round and of the final stage, and none in those of 1883c9d. The final stage stops on such a net, and ``make ci`` runs it on a small SPEF with one net in pieces, on which it must fail.

- 9b14d2f had the hold patch stage route such nets again. The router gave the same wire, and the final stage stopped on it.
- 7769c12 removes a flow antenna diode that hangs apart on a net with other such diodes, and routes the net again; any other pin apart stops the stage. ``sram_antenna501`` was removed, the final SPEF has no net in pieces, and the setup and hold figures of the final stage did not change (+0.010 ns, +0.051 ns). Sign-off's antenna check judges the net without that diode (below).

Sign-off
--------

Two runs signed off the same final database (SHA-256 of ``final.odb`` c22609c5...), each in one of the two builds begun empty at 0402844. No stage reads ``views/`` or ``runs/signoff.csv``, so no stage was redone when the tree moved to the commit of either run.

- The recorded run: ``make signoff THREADS=7 SIGNOFF_ARGS=--record`` at 9f348c4, which adds the views that this build wrote. SIGNOFF PASS, 30 checks passed (frozen, levels, faults and record not applicable, record because this run wrote it), and every own check passed. Being no release, it also ran the kit's extra DRC rules: 862 rules in 1,594 s, no violation. Its figures are in ``runs/signoff.csv``.
- The release run: ``make signoff THREADS=7 SIGNOFF_ARGS=--release`` at e89c61b, which adds ``runs/signoff.csv`` of the recorded run. SIGNOFF PASS, release, 31 checks passed (frozen, levels and faults not applicable), with the same slack, power and areas, and the record check within its bounds on every figure; every own check passed. Its DRC left out the kit's extra rules, as a release of over 10,000 cells does (703 s, no violation). The sign-off command refuses ``--record`` in a release run, so the record comes from the other run.

Figures of the recorded run::

    setup/func/slow_1p08V_125C: 0.010336 ns, u_bin_input.oldest[3]$_DFF_PN0_/Q to u_scheduler.job_slot_length[20]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C: 0.050978 ns, estimate_update_write_data[28]$_DFF_P_/Q to u_estimate.u_macro/B_DIN[28]
    hold/shift/fast_1p32V_m40C: 0.051005 ns
    power 102.05 mW at typ_1p20V_25C (test=workload), IR drop 0.133 % VSS, 0.125 % VDD
    DRC 0 violations (862 rules), LVS clean (167,860 instances, 62,462 nets, 189 ports), 0 router violations, 0 antenna violations
    wire length 3,419,740 um, cell area 992,629 um2 (64,343 standard cells without fill), 49,593 logic cells

The own checks of the recorded run: four-state simulation (0 unknown of 8,783 samples), scan shift over 8 chains (7,183 flops), utilization (56.7% of the core), hold buffer share (1.03%, 1,414 ``buf_1``), pins and layers, the cell check (167,853 approved cells and 7 macros in the final netlist and the GDS, none other), the floorplan and engine region checks, the Liberty models against flat timing at the three corners (worst difference 2.0 ps, on the late clock to output at ``llr_tdata[25]``), and the LEF against the GDS (189 pins, 240 shapes): all passed.

The SRAM clock lead at the slow corner is 0.629 to 0.659 ns for the banks, 0.422 to 0.729 ns over all 14 clock pins, and the read paths out of the macros are met by 0.595 ns or more (final stage).

Not done
--------

- The clock skew of 0.211 ns against the worst path, from the launch at ``u_bin_input.oldest[3]`` to the capture at ``u_scheduler.job_slot_length[20]``, and the drive-1 ``nand2`` on that path, were not worked on; the second round's margin was raised instead.
- The driver-side hold patch was run on one pin of the 1883c9d database, not in a full closure (above).
- Detailed routing repeats on one machine at a fixed thread count, not across machines (run record "Closing runs from an empty build").
