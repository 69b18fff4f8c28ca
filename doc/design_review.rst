Design review
=============

The plan was reviewed twice by engineers who had no part in it and were given only the statement of work and the plan. Each fault below was worked as a concrete case against the plan, and the specification (Channel tracker specification and Channel tracker interface) was fixed before the RTL was written. The last column names the test or run that shows the fix. A run that is not yet in place is marked as planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Null bins loaded as zeros bias the band edges after truncation, and smoothing converges on that bias (a flat channel reads 0.76 at bins 1 and 63).
     - serious
     - Data symbols do not load the null words, which keep the last forward result. Training fills them from the edge bins (see S1).
     - Model test of a six-tap channel over 40 data symbols with an error bound, which fails with zero-loaded nulls. Every bench run compares every LLR with the model.
   * - R2
     - The first training after reset is blended with power-up contents of the estimate memory, so X reaches the LLRs.
     - serious
     - Training replaces the estimate (weight one) and writes reliability and age without reading them.
     - Bench run ``config`` (channel switch at a training symbol) and gate simulation from random starts.
   * - R3
     - A short or unlocked symbol never updates, its context never becomes current, and its queue blocks the input for every context.
     - serious
     - An update-pending flag is set only by a symbol that will update and cleared by its last estimate write or by reset.
     - Bench run ``malformed``.
   * - R4
     - The scheduler learns of a last flag late and issues bins of the next symbol with the old estimate.
     - serious
     - The bin input keeps each symbol's bin count in its slot, and the scheduler never issues past the oldest slot.
     - Bench run ``latency``, every LLR compared with the model.
   * - R5
     - A load batch written in a free issue cycle meets the engine's write-back of P cycles earlier on port B.
     - minor
     - The batch takes port B P cycles after the free issue cycle. A job starts after its last batch is written.
     - The SRAM wrappers' collision assertions, on in every bench run.
   * - R6
     - With a toggle-based copy, two writes leave the toggle unchanged and a core reset alone gets no copy, and an APB reset during a copy tears the held word.
     - serious
     - Level-based request and acknowledge, a core request level set by its reset, a copy after each write and after the APB reset, and a held word without reset.
     - Bench runs ``core_reset`` and ``apb_reset`` (each reset alone in mid-traffic after an even number of writes, and an access in the first cycle after the release).
   * - R7
     - Two status events inside one ``pclk`` period are lost or torn by a toggle.
     - serious
     - Status crosses on request and acknowledge, and events stay sticky in the core until a status load.
     - Bench runs ``status`` and ``apb_reset`` (error events raised in the first ``clk`` cycles of an APB reset are read after the release).
   * - R8
     - A repeated bin makes the gate read and write one reliability word in one cycle, and an unoccupied bin reads a word never written.
     - minor
     - Marked bins (out of order, repeated, unoccupied) never access the reliability memory or the banks.
     - Bench run ``malformed`` with the wrapper assertions on.
   * - R9
     - The update unit placed in the gap between ``u_bank2`` and ``u_bank3`` fills the only channel to the engine.
     - serious
     - The update unit sits north of the gap, which stays clear under a soft blockage.
     - Density and congestion maps of the first placement and the floorplan check script (planned).
   * - R10
     - The engine channel of 210 um was 65% full while the logic band was 29%.
     - minor
     - The second bank row moves up to leave a 235 um channel.
     - Density map of the first placement (planned).
   * - R11
     - SRAM input hold (about 1 ns at the slow corner) exceeds flop clock-to-output, with no delay cell to fix it.
     - serious
     - The SRAM clock pins lead the register clock by 0.8 to 0.9 ns on an early branch with a sharp edge.
     - Hold at the SRAM pins at both corners after the clock tree (planned).
   * - R12
     - The nearest-size rule would pick three butterfly units and nine macros.
     - serious
     - ``BUTTERFLY_UNITS`` is 2. Three elaborates and synthesizes, and the count corrects the estimate.
     - First synthesis at both values (planned).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Zero null words rotate a training estimate at the band edges by 34 degrees on a flat channel, so a 16-QAM point on bin 26 is decided wrongly with a strong LLR.
     - serious
     - After a training symbol is found well formed, word 0 takes the mean of bins 1 and 63, words 27 to 32 take bin 26 and words 33 to 37 take bin 38, before the inverse transform.
     - Bench run ``directed``, script lines 2 to 322: a flat noiseless channel with ``trunc_length`` 16, then 16-QAM points on bins 1, 26, 38 and 63 (3+3j on bin 26). Model tests of the flat channel and of known-channel convergence.
   * - S2
     - An update-pending flag set after the demapper lets bins of the next symbol issue with the old estimate in the cycles between.
     - serious
     - The flag is set in the cycle in which the scheduler issues the symbol's last bin.
     - Bench run ``latency`` (one context, each symbol waiting for the previous update) and ``directed``, script lines 323 to 693 (one context with bins in every cycle and a channel that turns in every symbol, so every update moves the estimate).
   * - S3
     - A rejected training symbol has already written zeros into the null words, which later data updates then use.
     - serious
     - Null words are written only by the null fill, after the last bin has shown the symbol well formed. Marked bins are never loaded.
     - Bench run ``directed``, script lines 694 to 1631 (a training symbol without bin 50 and one with the unoccupied bin 30, each from another channel, between data symbols of a locked context), and ``malformed`` (a malformed training symbol on each context between its data symbols).
   * - S4
     - Back-to-back one-bin symbols make the gate read and write one reliability word in one cycle, and the buffer word has no room for a mark.
     - serious
     - After every last bin the context is held until the gate has written that bin's word. The read side derives the marks again.
     - Bench run ``directed``, script lines 1793 to 2620 (20 rounds of one-bin symbols on all four contexts, then 263 on one context), and ``malformed`` (40 one-bin symbols back to back), with the wrapper collision assertions on.
   * - S5
     - The symbol boundary at which a configuration change applies differs between the input and the demapper while symbols are queued.
     - serious
     - Settings are taken at the acceptance of a symbol's first bin and travel with it. At most two symbols of a context are held.
     - Bench run ``directed``, script lines 2621 to 2885 (a ``CONTEXT3`` write ten bins into a symbol that is queued behind the previous update), and ``config`` (writes of every setting in the middle of symbols).
   * - S6
     - Two configuration copies one ``pclk`` cycle apart can change the held word while the core samples it.
     - serious
     - The held word is reloaded only when the acknowledge has returned, and writes in between are merged into the next copy.
     - Bench run ``directed``, script lines 4462 to the end (a ``trunc_length`` write one to two ``pclk`` cycles after a core reset ends, five times, twice with the first training bin accepted before the write). A simulation without delays cannot tear the held word, so the crossing rests on the request and acknowledge protocol and on the crossings check of sign-off (planned).

Closure cases
-------------

The cases below were read from the run records, the worst paths and the layout picture of the third full pass (ab34e37), and each names the run or test that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The second bank row cuts the engine. The 235 um channel held about two thirds of the engine, and every worst path was a butterfly product of ``u_engine.units[1]`` north of ``u_bank2`` routed round the end of the macro to ``u_engine.difference_word`` in the channel.
     - serious
     - The four banks stand round a square engine region of 760 um, ``u_bank1`` and ``u_bank3`` upright, and the engine's cells are held in an exclusive region for global placement (Channel tracker specification, section "Floorplan"). No RTL change was needed.
     - Run record "Engine floorplan": all of the engine area in its region, no overflow at global route. The runs of 1af7b22, 51d18a5 and 1883c9d from an empty build placed at +0.009 ns, and setup is met everywhere in the release run of 2b34009 (+0.061 ns). ``make check-engine-region`` and its bad case.
   * - C2
     - The worst path had 0.30 ns of clock skew against it, as large as the miss.
     - serious
     - The tree is built without the builder's obstruction-aware mode, which had put the branch points of the engine's tree on a macro edge in both floorplans.
     - Run record "Clock tree skew and SRAM lead": engine flops spread 0.20 ns against 0.54 ns at the tree stage, ``flow/skew_report.tcl``.
   * - C3
     - Sign-off read 0.596 ns on an SRAM input that the flow put under 0.5 ns, and hold slack 22 ps apart at ``B_DIN[26]``.
     - serious
     - The flow scales only the capacitance for the slow and fast SPEF, as sign-off does, and reads the SPEF before the SDC as well. The SRAM slew gap came from rerouting in the ECO, not from extraction.
     - Run record "Flow and sign-off extraction": offsets on the 200 worst endpoints at ab34e37, and equal worst slack at both corners after the change (d16491a).
   * - C4
     - The banks' SRAM clock lead was 0.725 to 0.763 ns at the slow corner, under the planned 0.8 ns.
     - minor
     - Repeaters on the long nets of the SRAM branch, so that the routed lead follows the tuned one. The balanced tree lowered the lead to 0.57 to 0.61 ns, and the plan now takes the slack at the SRAM pins as the window (Channel tracker specification, section "Floorplan").
     - Release run of 2b34009: read paths out of the SRAMs 0.42 ns or more at the final stage, input hold met at every SRAM pin, by 0.010 ns at the least (``B_DIN[4]`` of ``u_bank1``, fast). Recorded run of 9f348c4: banks' lead 0.63 to 0.66 ns, read paths 0.595 ns or more, input hold 0.051 ns at the least (``B_DIN[28]`` of ``u_estimate``, fast). Run records "Fourth full pass", "Closing runs from an empty build" and "Release closure from an empty build".
   * - C5
     - Six mutants survived every run.
     - minor
     - Exact update latency, lock timing and turn order between contexts are stated in the interface and checked by the bench, and a proof shows that bit 4 of the gate's low partial product changes no output.
     - Test plan, section "Mutants": 28 of 30 and 19 of 20 caught, two survivors listed with their reasons. ``make proofs``.
   * - C6
     - The block had no spare cells for metal-only changes.
     - minor
     - Spare sets on a 12 by 9 grid, placed before the tree, 67 of them on the final floorplan (Channel tracker specification, section "Spare cells").
     - Placement of a91c190 and later. The cell, utilization and hold-buffer checks count the spares as they are.

Release 1.1
-----------

The change of release 1.1 is listed in the same form. It is a metal-only change of the gate's compare on the spare cells of release 1.0.1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Release 1.0.1 accepts a data bin whose weakest LLR equals ``threshold``. Threshold 15 still accepts bins whose used LLRs all clamp at 15, so a context that sends LLRs cannot be set to track on its training symbols alone, and threshold 0 accepts a bin with a zero LLR, which carries no decision.
     - minor
     - A data bin is accepted only when its weakest used LLR is above ``threshold`` (Channel tracker specification, section "Gate", and Channel tracker interface, section "Configuration boundary"). The reset value stays 4.
     - Bench cases ``threshold_step`` (every modulation, bins at the threshold and one above it), ``threshold_15`` and ``threshold_0`` of ``tests/cases_1_1``, played in the ``latency`` run of release 1.1, each failing on the RTL of release 1.0.1 and passing on that of release 1.1, and the model tests of release 1.1 (Test plan, section "Release 1.1").

Release 1.2
-----------

Two faults of release 1.1 on legal input are listed in the same form. Both are mended in the RTL, the specification and the model, and the block is laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2
     - A context locked by a training symbol takes an APB reset, or a write of 0 to its ``ENABLE`` bit, while a data symbol is in flight. The copy that disables the context clears the lock after the symbol's first bins, so its later bins load nothing, and the scheduler's record of the gate's open load batch outlives the symbol. The context's next training symbol matches that record, opens a batch it was not charged for, and the block stops at a later update with the input held.
     - serious
     - Every bin of a symbol is issued with the lock that its context had when the symbol's first bin was issued, for its loads, its LLRs and the gate's reliability access (Channel tracker specification, section "Update-pending flag and symbol slots").
     - Bench case ``disable_in_flight`` (two APB resets and two software disables in mid-symbol, each followed by a training symbol and a data symbol), played in the ``apb_reset`` run, which fails on the RTL of release 1.1 and passes on that of release 1.2, and the model tests of the symbol lock (Test plan, section "Release 1.2").
   * - E3
     - A rejected bin loads the estimate that it was demapped with, but the inverse transform rounds its sum and product half up, and that bias goes round the loop in every data symbol. On a static three-tap channel at threshold 15 the estimate moves by about 5 LSB a symbol without bound, and the LLRs give wrong bits after a few dozen symbols.
     - serious
     - The inverse transform rounds its sum and its product half to even. The forward product and the smoothing keep their half-up rounding, which settles (Channel tracker specification, section "Transforms").
     - Model tests of all-rejected symbols on five multipath channels with a bound of 12 LSB, which fail with either inverse rounding half up, and bench case ``rejected_drift``, played in the ``modulations`` run, which fails on the RTL of release 1.1 and passes on that of release 1.2 (Test plan, section "Release 1.2").
