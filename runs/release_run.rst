Release closure from an empty build
===================================

Release 1.0 needs the twiddle table without its unused column, and the trial of that change alone placed at -0.396 ns and stood at -0.931 ns after global route at ``bin_tready`` (run record "Closing runs from an empty build", section "Twiddle table without its unused column"). Three changes went into this closure:

- 22f9479: the twiddle table holds C(m) and S(m) only.
- 0402844: the input stage's ready decision takes its queue-count tests from the count before the edge, so that ``bin_tready`` waits for the step of the count and not for its 7-bit sum. The change is proven equal to the decision before (``make proofs``; Verification, section "Equivalence of the ready decision"). The same commit puts the hold patch buffer beside the net's driver instead of beside the macro pin, and has the final stage time every patched pin again.
- e1f8d29: the second ECO round aims setup at +0.06 ns instead of +0.03 ns (below).

Two builds were started empty at 0402844 side by side with ``make views THREADS=7`` and ``ROUTE_SETUP_LIMIT=-0.8``, so that a global route between -0.8 and -0.4 ns went on to detailed routing (``make signoff`` sets no limit). Their routed databases are byte-identical, and so are their final databases after both were taken from the second round on at e1f8d29 (SHA-256 of ``final.odb`` 75df73e2...).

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

Sign-off
--------

SIGNOFF_RESULT

Not done
--------

- The clock skew of 0.211 ns against the worst path, from the launch at ``u_bin_input.oldest[3]`` to the capture at ``u_scheduler.job_slot_length[20]``, and the drive-1 ``nand2`` on that path, were not worked on; the second round's margin was raised instead.
- The driver-side hold patch was run on one pin of the 1883c9d database, not in a full closure (above).
- Detailed routing repeats on one machine at a fixed thread count, not across machines (run record "Closing runs from an empty build").
