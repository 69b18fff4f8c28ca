Verification
============

The channel tracker is checked against a bit-true reference model in ``model/``. The model follows the arithmetic of the specification (Channel tracker specification, section "Arithmetic") and the port and register behaviour of the interface document (Channel tracker interface). It writes the case files that the self-checking testbench reads, one pair for each bench run. Every LLR beat of every run is compared with the model, and so is every ``STATUS`` read whose outcome the specification fixes.

Reference model
---------------

The model works at the transaction level. It executes the commands of one script in order and keeps no cycle timing. This is exact for the LLRs and the estimate, because a context's next symbol is demapped only after the previous update of that context has finished, and the settings travel with each symbol from its first bin. Each unit of the datapath is a plain function over Python integers, so ``>>`` is the arithmetic shift of the specification.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/channel_tracker_model.py``
     - ``demap``, ``decide``, ``least_squares``, ``inverse_transform``, ``forward_transform``, ``fill_null_words``, ``smooth``, and ``ChannelTrackerModel`` with the register file, the status bits and the state of each context. Its ``release`` argument, ``"1.2"`` by default, ``"1.1"`` or ``"1.0.1"``, selects the gate's bound, the rounding of the inverse transform and the lock that a symbol's bins are demapped with (section "Release 1.2").
   * - ``model/stimulus.py``
     - random source, multipath channels, training and data symbols, symbols of a chosen weakest LLR, estimate error against the true channel
   * - ``model/make_cases.py``
     - the bench runs of release 1.2, written to ``tests/cases/NAME/``, and with ``--release 1.1`` those of release 1.1 to ``tests/cases_1_1/NAME/``
   * - ``model/test_model.py``
     - model tests (pytest)

Each context holds the stored estimate (64 words), the transform region (64 words), the reliability and age of each bin, the lock, and the symbol that is open on the bin port with its settings snapshot, its marks and its loaded LS values. The model checks a symbol when its last bin arrives. A well-formed symbol that can update loads its LS values into the occupied words of the region, fills the null words when it is a training symbol, runs both transforms and writes the estimate. The region keeps the forward result, so the null words carry over to the next symbol. Memory contents that have not been written since power-up are held as ``None`` and raise an error if they are ever used.

The stimulus is drawn from ``random.random`` alone, whose stream does not change between Python versions. A channel has six taps at distinct delays within the 16-sample guard interval (the first at delay 0), with complex Gaussian gains under an exponential power profile. Y is scaled so that a point of unit power on the strongest occupied bin has a magnitude of 1,500 before noise, and ``llr_shift`` is fitted so that one grid unit of a median bin is about eight LLR steps.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model reads it as below. A bench run avoids a case whose outcome is open, or masks the bits that it cannot fix.

.. list-table::
   :header-rows: 1

   * - Topic
     - Reading in the model
   * - Hard decision and weakest LLR
     - Both use the final LLRs after ``llr_shift``, ``llr_mult`` and the clamp to -15 to 15. With ``llr_mult`` 0 every used bit decides 1 and the weakest magnitude is 0.
   * - Data bins of malformed symbols
     - Unmarked data bins of a locked context read and write their reliability word, and may raise ``STALE``, even when the symbol turns out malformed.
   * - ``locked_event``
     - Every training update raises the event, locked or not (Channel tracker interface, section "Registers"). The model still tracks the reading in which only a first lock raises it, and a ``STATUS`` read masks every ``locked_event`` bit on which the two differ.
   * - Lock after a disable
     - The lock is cleared when the core copy shows the context disabled, and a later enable does not restore it. The context needs a well-formed training symbol to lock again. An APB reset acts as a disable of every context once the first copy after its release has arrived. A symbol takes the lock that its context has when its first bin is accepted, where the interface takes it when the first bin is demapped. The two differ only for a symbol that is queued when its context is disabled, whose LLRs the interface leaves open.
   * - Settings during an APB reset
     - The core keeps its copy while ``presetn`` is asserted, so a symbol whose first bin is accepted then takes the settings written before the reset. Every symbol accepted during the reset must have passed its update before the release, because the copy that follows disables every context.
   * - Symbols of a disabled context
     - Every bin is dropped, including the bins that follow an enable written in the middle of that symbol.
   * - Core reset
     - Every open symbol is discarded, the next beat of each context starts a new symbol, and every context is unlocked. The estimate, region and reliability contents are not used again before a well-formed training symbol rewrites them.
   * - Status near a reset
     - After either reset every ``STATUS`` bit is unknown until it is cleared by a write of 1, because an event raised before the assertion may be lost or delivered after the release. An event raised after the assertion is kept in the core until a status transfer takes it, so it makes its bit known and set. Reads mask unknown bits.
   * - Time of a training lock
     - The model raises ``locked_event`` when the training symbol's last bin arrives. It also counts the 341 cycles before the lock can come (Channel tracker interface, section "Figures at the ports") through ``wait`` commands alone. An APB reset started within that count, with nothing but ``wait`` since the last bin, meets the lock after its assertion, so the bit is known and set after the release. Any other command ends the count. A probe in a copy of the bench found the 91 training locks of the twelve runs 341 to 1,594 cycles after their last bin.
   * - Null words of a training symbol
     - The fill uses the loaded LS values of bins 1, 26, 38 and 63 (that is, 4Y with the L-LTF sign).
   * - Rejected bins
     - The LS value is the stored estimate word that the demapper read for that bin, and its age grows by one.
   * - Truncation
     - ``trunc_length`` 0 zeroes every tap and values from 64 to 127 keep all 64.

Case files
----------

Each bench run NAME reads ``tests/cases/NAME/script.txt`` and ``tests/cases/NAME/expected.txt``, or the pair in the folder that the plusarg ``+cases=DIR`` names. The plusarg ``+then=NAME,NAME`` plays further cases of that folder in the same run. Before each of them the testbench waits for every expected beat, waits 2,000 more ``clk`` cycles and applies a core reset of 8 ``clk`` cycles and an APB reset of 8 ``pclk`` cycles, so that the case meets the design as after power-up, and the case's own marks count from that core reset on. Messages about a further case name its folder. The first line of each file is a comment that names the generator and its release setting. Lines that start with ``#`` are comments, fields are separated by single spaces, and numbers are decimal unless stated otherwise. The script is executed in order.

.. list-table::
   :header-rows: 1

   * - Script command
     - Action of the testbench
   * - ``bin C B T L I Q``
     - Offer one beat on the bin port with context C, bin B, training flag T, last flag L, and signed I and Q (-2048 to 2047). ``bin_tvalid`` stays high until the beat is accepted. Idle cycles between beats come only from the pacing of the run (plusarg).
   * - ``write A D``
     - APB write of hex data D (8 digits) to hex address A (3 digits) with every strobe set. The testbench waits for the transfer to complete.
   * - ``read A D M``
     - APB read of hex address A, which must return ``(prdata & M) == D`` with ``pslverr`` low.
   * - ``readerr A``
     - APB read that must complete with ``pslverr`` high and ``prdata`` zero.
   * - ``wait N``
     - N ``clk`` cycles with no new beat offered.
   * - ``drain``
     - Wait until every LLR beat expected so far has arrived, then 600 more ``clk`` cycles.
   * - ``core_reset N``
     - After the previous beat has been accepted, hold ``rst_n`` low for N ``clk`` cycles, then release it.
   * - ``apb_reset N``
     - Hold ``presetn`` low for N ``pclk`` cycles, then release it.
   * - ``apb_reset_start``
     - Assert ``presetn`` at the next ``clk`` falling edge and go on with the script, so that a ``bin`` that follows is accepted after the assertion. The script has no APB transfer until ``apb_reset_end``.
   * - ``apb_reset_end``
     - Release ``presetn`` at a ``pclk`` falling edge and wait two ``pclk`` cycles.
   * - ``apb_reset_release``
     - Release ``presetn`` at a ``pclk`` falling edge and go on with the script at once. Only ``wait`` lines of at most 3 cycles in all may come before the next ``bin``, which must open a symbol. That bin is accepted on the core's old copy, because the copy of the reset values is sent two ``pclk`` edges after the release and needs at least four ``clk`` edges to reach the core. The model takes the reset values after that bin.
   * - ``figure_start``, ``figure_end NAME``
     - Measurement window for the figure NAME.
   * - ``llr_hold``, ``llr_release``
     - Hold ``llr_tready`` low from the next ``clk`` falling edge, and hand it back to the pacing of the run at the next ``clk`` falling edge. The script has no ``drain`` in between.
   * - ``order C N``
     - The next N LLR beats after the earlier ``order`` lines have been met must belong to context C. Lines follow each other, so a group of them gives the turn order of the contexts after an ``llr_release``.

.. list-table::
   :header-rows: 1

   * - Expected line
     - Meaning
   * - ``llr C B L l0 l1 l2 l3 l4 l5``
     - One LLR beat of context C for bin B with ``tlast`` L and six signed LLRs. Beats of one context must arrive in file order, and beats of different contexts may interleave freely.
   * - ``mark K``
     - The K-th ``core_reset`` of the script (counted from 1) falls here. Beats listed before it that have not arrived when that reset is asserted are dropped from the expectation.

Every register write is followed by at least ``wait 60`` before the first bin of any symbol, because a write reaches the core within 12 ``clk`` plus 4 ``pclk`` cycles. The model refuses a script that breaks this rule. A ``STATUS`` or ``STATUS_LIVE`` read that follows traffic is placed after ``drain`` and a further wait of 300 ``clk`` cycles, or 1,500 where a training update may still be running, so that the status loop has caught up.

Bench runs
----------

The cycle column is an estimate from a simple timing sketch in ``make_cases.py`` without pacing or backpressure. It is used only to keep every run short.

.. list-table::
   :header-rows: 1

   * - Run
     - Bins
     - LLR beats
     - Cycles (estimate)
     - Coverage
   * - ``workload``
     - 2,496
     - 2,288
     - 11,800
     - Four contexts with one modulation each (BPSK to 64-QAM), a training symbol and 11 data symbols per context, interleaved beat by beat without pacing. The window of ``FIGURE symbol_cycles`` spans the data symbols.
   * - ``latency``
     - 780
     - 676
     - 11,600
     - Context 0 alone (16-QAM), a training symbol and 10 data symbols back to back, so the next symbol is always waiting, then a data symbol and a training symbol that each meet an idle context with the next symbol behind them. The window of ``FIGURE update_latency`` spans every symbol, so the training update with its null fill is measured as well. Every symbol of the window that meets an idle context must give exactly 357 cycles after training and 348 after data (Channel tracker interface, section "Figures at the ports").
   * - ``modulations``
     - 3,536
     - 3,328
     - 15,900
     - Eight settings steps over four contexts. Every modulation on every context, thresholds 0 to 15, ``llr_mult`` 0, 1 and 63, and ``llr_shift`` 0 and 15 (saturation at sat12 and at the clamp).
   * - ``malformed``
     - 2,716
     - 2,298
     - 15,100
     - Short, out-of-order, repeated and unoccupied-bin data symbols in traffic, malformed training symbols between data symbols of locked contexts, 40 one-bin symbols (bin 1 with the last flag) back to back, a beat whose training flag differs, and ``ERROR`` reads with clearing. Every context continues with well-formed symbols afterwards.
   * - ``backpressure``
     - 1,872
     - 1,664
     - 9,300
     - Ordinary traffic of four contexts. The testbench holds ``llr_tready`` low for long stretches (plusarg).
   * - ``config``
     - 3,432
     - 2,704
     - 19,200
     - Writes in the middle of symbols to the modulation, threshold, ``llr_mult``, ``llr_shift``, weight, ``trunc_length`` and enable. Bins of a disabled context, an enable in the middle of that context's own symbol, ``trunc_length`` 0, 8, 12, 16, 64 and 127, a disable and re-enable of an idle context, a channel switch at a training symbol (R2), register read-back, a write to ``STATUS_LIVE`` and unmapped addresses.
   * - ``core_reset``
     - 2,356
     - 1,732
     - 11,000
     - Six register writes, then a core reset in the middle of symbols of every context. Data before training (zero LLRs), training and traffic again, then a second reset right after last bins with updates in flight.
   * - ``apb_reset``
     - 2,448
     - 1,876
     - 18,800
     - An APB reset held for 1,000 ``pclk`` cycles while the core is busy, a read in the first ``pclk`` cycle after the release, reset values, re-programming, and training and traffic again. A second APB reset is followed at once by a one-bin symbol on each context, so that four ``ERROR`` events are raised in the first ``clk`` cycles of the reset, and by two rounds of data symbols on the old settings. ``STATUS`` must show the four events after the release. Four more APB resets start 340 or 339 cycles after the last bin of a training symbol of context 0, so that its lock comes one or two ``clk`` cycles after the assertion, and ``locked_event`` must show after each release.
   * - ``status``
     - 1,649
     - 1,441
     - 15,600
     - Data symbols of the unlocked contexts 1, 0 and 2 sent while ``llr_tready`` is held low, which must leave as all of context 1, then 2, then 0. Error events of two and then three contexts on consecutive beats, ``locked_event`` and ``STATUS_LIVE``, ``STALE`` with ``stale_limit`` 3 and threshold 15, ``stale_limit`` 0, and clearing of single bits and of all bits.
   * - ``random``
     - 3,503
     - 3,087
     - 16,400
     - 16 rounds of four contexts with random interleaving, settings changed between rounds, register reads, channel switches at training symbols and occasional malformed symbols. The testbench adds random pacing (plusarg).
   * - ``directed``
     - 5,179
     - 4,321
     - 37,000
     - The cases of the second review (see below), last bins that are marked while a load batch is open, 263 rejected one-bin symbols that hold the age of bin 1 at 255, and symbols whose bins lie within 15 of a decision boundary of the demapper with ``llr_shift`` 0 and 1. Full-scale training and 64-QAM data decided as the inner point then drive the estimate of one context to +32767 and of another to -32768, which saturates the LS value and the forward-transform sums.
   * - ``core_reset`` with ``+test_mode``
     - 2,356
     - 1,732
     - 11,000
     - The ``core_reset`` case with ``test_mode`` high throughout, so that both resets reach the registers through the bypass of the synchronizers.

Two checks of the bench rest on counts and orders of the interface instead of the model. In the window of ``FIGURE update_latency``, which holds one context alone, every symbol that meets an idle context must give the first beat of the symbol behind it exactly 357 cycles after a training symbol's last bin and 348 cycles after a data symbol's. Every ``order`` line of a script must be met beat by beat.

In ``apb_reset`` the reset is held long enough for the core to finish every accepted symbol with its old copy. The interface leaves the LLRs of a symbol undefined when its context is disabled while the symbol is in flight, and an APB reset disables every context. The only symbol open across the reset belongs to context 3, which is not locked, so its LLRs are zero under either outcome. The second reset is held until every symbol sent during it has been drained and 600 more cycles have passed, which covers the last update.

Second review cases
-------------------

Each case of the second review (Design review, section "Second review") is shown by bit-true LLR comparison in a bench run. The script sections of ``directed`` start with a comment that names the case. The last column gives what a design with the fault would change, counted by running the same script through a copy of the model with the fault built in, or by a faulty copy of the RTL in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Runs
     - What a faulty design would show
   * - S1
     - ``directed``, flat noiseless channel with ``trunc_length`` 16, then 16-QAM points of magnitude 3+3j on bins 1, 26, 38 and 63
     - ``make_cases.py`` refuses the case unless bin 26 is decided as the sent corner with a weakest LLR of at least 4, so the RTL shows the same decision through the comparison.
   * - S2
     - ``latency``, and ``directed`` with one context, bins in every cycle and a channel that turns by 0.05 rad in every symbol with weight 15
     - Demapped with the estimate from before the previous update, 291 of the 312 beats of the ``directed`` section change, and 299 when the gate also uses that estimate. A scheduler that sets the flag only when the last load batch leaves the gate fails every run at the first data symbol.
   * - S3
     - ``directed``, a training symbol without bin 50 and one with an unoccupied bin 30, each from another channel, between data symbols of a locked context, and ``malformed``
     - A rejected training symbol that writes its null words changes 148 of the 832 beats of the section (122 if it writes zeros).
   * - S4
     - ``directed``, 20 rounds of one-bin symbols on all four contexts and 263 on one context, and 40 in ``malformed``
     - A scheduler that frees the slot when the last bin issues, without the hold, fails the ``u_reliability`` collision assertion in ``directed`` and ``malformed``.
   * - S5
     - ``directed``, a write to ``CONTEXT3`` ten bins into a symbol that is queued behind the update of the one before, and ``config``
     - Settings taken when a bin issues, not when its first bin is accepted, change 94 of the 260 beats of the section and fail ``directed``, ``config``, ``modulations`` and ``random``.
   * - S6
     - ``directed``, a write of ``trunc_length`` 15 or 16 one to two ``pclk`` cycles after a core reset ends, three times, and twice with the first training bin accepted before the write
     - The channel has a strong tap at delay 15. Every other ``trunc_length`` from 0 to 32, 64 or 127 changes at least 70 beats after each of the five training symbols.

A simulation without delays cannot tear the held word, so S6 shows the values that arrive, and the crossing itself rests on the request and acknowledge protocol. The model refuses a first bin within 60 cycles of a write, so the training symbols of S6 either follow the write by 60 cycles or have their first bin accepted before it.

Release 1.1
-----------

Release 1.1 accepts a data bin only when its weakest used LLR is above ``threshold`` (Channel tracker specification, section "Gate"). ``make_cases.py --release 1.1`` writes every case of the table above with the 1.1 model to ``tests/cases_1_1/NAME/`` and adds the three cases below. The stimulus is the same wherever it does not follow the estimate. At 9b7fdde ``make_cases.py`` without the setting wrote ``tests/cases/`` of release 1.0.1 exactly as before. It now writes the cases of release 1.2 (section "Release 1.2").

The new cases place data bins at a chosen weakest LLR. Each bin is solved from the context's current estimate, and the demapper of the model confirms that its weakest used LLR is exactly the target. In ``threshold_step`` the ``llr_shift`` of each context is lowered from the fitted value until every bin can reach the threshold plus one, because a faded bin cannot reach a high LLR at the fitted shift.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 45 25

   * - Case
     - Bins
     - LLR beats
     - Contents
     - Beats that release 1.0.1 changes (contexts 0 to 3)
   * - ``threshold_step``
     - 4,576
     - 2,912
     - Four contexts, BPSK, QPSK, 16-QAM and 64-QAM, with thresholds (6, 11, 3, 9), (14, 1, 8, 12) and (2, 7, 13, 4) in three rounds. In each round, after a training symbol, a data symbol whose bins alternate between a weakest LLR at the threshold and one above it, then an ordinary data symbol, and the same with the alternation reversed. Then, with ``stale_limit`` 1, a symbol with every bin one above the threshold must leave ``STALE`` clear, and one with every bin at the threshold must set it on every context.
     - 505 (99, 91, 141, 174), and the second ``STALE`` read
   * - ``threshold_15``
     - 3,120
     - 2,496
     - Threshold 15 on four contexts of every modulation while each channel turns by 0.04 rad before every data symbol, with ``llr_mult`` 63 and 16 in turn, so that most LLRs of every other symbol clamp at 15. Six data symbols and a training symbol of the turned channel, twice. With ``stale_limit`` 4, ``STALE`` must be clear after the third data symbol and set after the fourth.
     - 623 (26, 129, 194, 274)
   * - ``threshold_0``
     - 3,120
     - 2,704
     - Threshold 0 on four contexts of every modulation. Twice, a data symbol whose bins alternate between a weakest LLR of 0 and of 1, an ordinary data symbol, the reversed alternation and another ordinary symbol. Then two data symbols with ``llr_mult`` 0, which makes every LLR zero, and one with ``llr_mult`` 16. With ``stale_limit`` 1, a symbol of weakest LLR 1 must leave ``STALE`` clear and one of weakest LLR 0 must set it.
     - 1,320 (279, 356, 335, 350), and the second ``STALE`` read

The last column replays each script through the 1.0.1 model. The design description of release 1.1 runs the twelve runs of release 1.0.1 on ``tests/cases_1_1`` (``+cases=tests/cases_1_1``). Sign-off allows at most twelve runs, so the three new cases are played in the ``latency`` run after its own script (``+then=threshold_step,threshold_15,threshold_0``). The window of ``FIGURE update_latency`` ends before them.

Each new case was run on both RTL copies at 5443e07, through a copy of the design description of release 1.1 whose RTL files were those of ``rtl/`` for release 1.0.1 and of ``build/eco1/rtl`` (``make eco1-rtl``) for release 1.1, with ``signoff run CONFIG --only design,bench`` and the runs below.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Run
     - Release 1.0.1 RTL
     - Release 1.1 RTL
   * - ``+test=threshold_step +cases=tests/cases_1_1``
     - BENCH FAIL, first mismatch at cycle 1,605 (``expected.txt`` line 216, context 2, bin 2)
     - BENCH PASS
   * - ``+test=threshold_15 +cases=tests/cases_1_1``
     - BENCH FAIL, first mismatch at cycle 1,610 (line 236, context 2, bin 7)
     - BENCH PASS
   * - ``+test=threshold_0 +cases=tests/cases_1_1``
     - BENCH FAIL, first mismatch at cycle 1,605 (line 216, context 2, bin 2)
     - BENCH PASS
   * - ``+test=latency +then=threshold_step,threshold_15,threshold_0 +cases=tests/cases_1_1``
     - BENCH FAIL in ``latency`` itself (line 87)
     - BENCH PASS, ``update_latency`` 357

The first ten mismatches of each of the three cases are the values of the 1.0.1 model. With expected files written from the same scripts by the 1.0.1 model, the 1.0.1 RTL gives every LLR beat of all three cases, and ``threshold_step`` and ``threshold_0`` then fail only on the ``STATUS`` read after the symbol of bins at the threshold, which shows ``stale`` clear on every context. A copy of the 1.1 RTL that accepts a bin only above ``threshold`` + 1 fails ``threshold_step`` and ``threshold_0`` at the ordinary symbol after the first alternating one. ``threshold_15`` passes on that copy, because no bin can be accepted at threshold 15 under either fault. Each of the twelve runs of ``tests/cases_1_1`` fails on the 1.0.1 RTL as well, and each run of ``tests/cases`` fails on the 1.1 RTL (sign-off bench at 7f56baa), since every case has bins at their threshold.

``make function-eco1`` ran lock, design, bench, mutants and coverage of release 1.1 in continuous integration until 4ac9093, where the build of release 1.1 left the Makefile. At 5443e07 both releases reached the figures below (``make function`` and ``make function-eco1``), with the same survivors and the same points left uncovered as in the sections "Mutants" and "Coverage". The mutant draws did not fall on the gate's compare.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.0.1
     - Release 1.1
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``FIGURE symbol_cycles``
     - at most 1,120 cycles
     - 880
     - 880
   * - ``FIGURE update_latency``
     - at most 420 cycles
     - 357
     - 357
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - Lines covered
     - 90%
     - 1,462 of 1,468 (99.6%)
     - 1,462 of 1,468 (99.6%)
   * - Branches covered
     - 90%
     - 467 of 471 (99.2%)
     - 467 of 471 (99.2%)

``make function-eco1`` took 2 min 43 s on 15 processors, and the model tests 14 s instead of 4.5 s, which adds about 3 minutes to ``make ci``. The gatesim check has not been run for release 1.1, because its netlists come from the layout of the metal-only change.

Release 1.2
-----------

Release 1.2 mends two faults of release 1.1. A context whose lock fell in the middle of a symbol (an APB reset, whose copy disables every context, or a write of 0 to its ``ENABLE`` bit) left the scheduler's load-batch record stale, and the context's next training symbol then stopped the block. The scheduler now issues every bin of a symbol with the lock that its context had when the symbol's first bin was issued, for the loads, the zeroing of the LLRs and the gate. A rejected bin drifted through the half-up rounding of the inverse transform, by about 5 LSB a symbol on a three-tap channel, until the LLRs of a context at threshold 15 gave wrong bits. The inverse transform now rounds its sum and its product half to even, and the forward product and the smoothing keep their half-up rounding.

The model of release 1.2 (the default) demaps and gates each data bin with the lock that its context had at the symbol's first bin, and rounds the inverse sum and product half to even (``inverse_transform(words, half_even=True)``, with ``product_half_even`` for the product alone). ``make_cases.py`` writes the fourteen cases of release 1.1 and the two below to ``tests/cases`` with this model. ``make_cases.py --release 1.1`` still writes ``tests/cases_1_1`` unchanged (no difference under ``git status`` after a fresh run, and the model tests compare every file).

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 45 25

   * - Case
     - Bins
     - LLR beats
     - Contents
     - Checks
   * - ``disable_in_flight``
     - 676
     - 416
     - Context 0 with ``CONTEXT0`` = 0x000D1041 (QPSK, threshold 4, ``llr_mult`` 16, ``llr_shift`` 13) on a mild two-tap channel at 30 dB, locked by a training symbol. Twice, ``presetn`` is held low for about two ``pclk`` cycles and released with ``apb_reset_release``, and a data symbol follows with three idle ``clk`` cycles before each bin, so that its first bin is accepted on the old copy and the copy of the reset values disables the context a few bins later. The context is then programmed and enabled again, and a training symbol is sent with a data symbol queued behind it. Twice more, a data symbol paced the same way has ``ENABLE`` written to 0 after its first bin and after its third, followed by an enable, a training symbol and a data symbol.
     - Every LLR of each symbol in flight as demapped with the lock, since its first bin is issued before the disable. ``STATUS_LIVE`` and ``ENABLE`` read 0 after it, and the training and data symbols after it leave with the model's LLRs and lock the context again.
   * - ``rejected_drift``
     - 8,476
     - 8,112
     - Noise-free 64-QAM data on a static channel with taps of 1,000, 400 and 150 (phase 3/4 pi) at delays 0, 1 and 2, in units of Y. Context 0 has ``CONTEXT0`` = 0x000B10F3 (threshold 15, ``llr_mult`` 16, ``llr_shift`` 11) and context 1 is the same at threshold 0, and both receive the same bins. After a training symbol each, 24 data symbols at weight 3 and 24 at weight 15 with ``trunc_length`` 16 and ``stale_limit`` 0, then 20 at weight 3 with ``trunc_length`` 64, where context 2 joins at threshold 15 on an eight-tap channel.
     - Every LLR, so the estimates of contexts 0 and 2 must hold through the updates of rejected bins. ``make_cases.py`` refuses the case unless every bin of contexts 0 and 1 is decided as sent and the estimate of contexts 0 and 2 ends each part within 12 LSB of its value after training.

The interface leaves open whether the LLRs of a symbol in flight are zero when its context is disabled (Channel tracker interface, section "Configuration boundary"). ``disable_in_flight`` expects them all from the lock, which is what the block does under this timing. The copy of the reset values needs at least 2.5 ``pclk`` periods and four ``clk`` edges after the release (about 11 ``clk`` cycles), and the first bin is accepted within five. A design that took the copy before the first bin is issued would give 52 zero beats and fail the case while it still meets the interface, and the case would then have to mask those beats. A symbol with both zero and non-zero beats, as the 1.1 RTL gives, is neither of the two outcomes.

Sign-off allows at most twelve runs, so the two cases are played after existing runs (``+test=apb_reset +then=disable_in_flight`` and ``+test=modulations +then=rejected_drift``), which then take 39,537 and 59,388 ``clk`` cycles. The ``latency`` run and its window of ``FIGURE update_latency`` are unchanged. The ten other runs print exactly what they printed before the testbench learnt ``apb_reset_release``, and so do ``apb_reset`` and ``modulations`` when run alone (logs compared but for the simulator's own lines).

Each new case was run at d34ecfa on the RTL of ``rtl/`` and on that of release 1.1 (``git show f92ca70:rtl/FILE`` for every file, then ``patch -p1`` with ``eco/strict_threshold.patch`` of f92ca70), through copies of the design description whose files point at each RTL, with ``signoff run CONFIG --only design,bench``.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Run
     - Release 1.1 RTL
     - Release 1.2 RTL
   * - ``+test=disable_in_flight``
     - BENCH FAIL, first mismatch at cycle 2,294 (``expected.txt`` line 4, context 0, bin 3 with every LLR 0)
     - BENCH PASS
   * - ``+test=rejected_drift``
     - BENCH FAIL, first mismatch at cycle 605 (line 49, context 1, bin 24)
     - BENCH PASS
   * - ``+test=apb_reset +then=disable_in_flight``
     - BENCH FAIL in ``apb_reset`` itself (line 60)
     - BENCH PASS
   * - ``+test=modulations +then=rejected_drift``
     - BENCH FAIL in ``modulations`` itself (line 108)
     - BENCH PASS

Every case of ``tests/cases`` fails on the 1.1 RTL, because the training estimate already differs in the rounding of the inverse transform. Four further runs on the 1.1 RTL show the faults themselves. With the testbench's limit of ten errors raised in a copy, ``disable_in_flight`` gives zero LLRs from bin 3 to bin 63 of the first symbol in flight, and the gate's assertion stops the run at the first bin of the training symbol that follows (``reliability_gate: uncharged bin 1 of context 0 opens a batch``, at 25,008 ns). Built with ``--no-assert``, as the netlists and the mutant runs are, the run zeroes bins 3 to 63 of both symbols in flight and stops on the watchdog at ``script.txt`` line 503, where the data symbol behind the second training symbol (``expected.txt`` line 158) never leaves. A case with only the two software disables of ``disable_in_flight`` (written in the build folder by a copy of its generator) fails the same way, at 24,886 ns with the assertion and at line 491 without it, and passes on the 1.2 RTL. In trials of that case, a disable written after bins 1 to 3 with three idle cycles before each bin reached the core within the first load batch and stopped the block, while one written after bins 1 to 3 of unpaced bins reached it after the fourth bin or later and left only zero LLRs, so the case paces its bins. Expected beats for ``rejected_drift`` written by the model with both inverse roundings half up differ from the committed ones in 406 of the 8,112 beats (198, 81 and 127 on contexts 0 to 2), and with them the 1.1 RTL passes the case and the 1.2 RTL fails at line 49. The case therefore fails on the 1.1 RTL by the rounding of the inverse transform alone.

A weakness remains on the same input with other tap phases. With the 400 tap at 7/4 pi and the 150 tap at 1/2 pi, a context at threshold 15 and ``trunc_length`` 16 decides outer 64-QAM points of bins 25 and 26 wrongly from the fourth data symbol on, 34 times in 150 symbols, with either rounding, while the context at threshold 0 decides every bin as sent (a run of the model outside the tests). The cause is the training estimate, not the loop. Truncated to 16 taps, the training symbol's estimate of bin 26 on that channel is 14% off (against 11% at the phases of ``rejected_drift`` and under 1% at ``trunc_length`` 64), and 64-QAM's outer points allow 1/7. A context at threshold 15 keeps that estimate and never corrects it, so the model tests and ``rejected_drift`` use phases at which the training estimate allows every decision.

The function checks were run at d34ecfa with ``signoff run signoff/channel_tracker.toml --only lock,design,bench,mutants,coverage``, and at 4ac9093 without ``lock`` for the figures before the cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - 4ac9093
     - d34ecfa
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``FIGURE symbol_cycles``
     - at most 1,120 cycles
     - 880
     - 880
   * - ``FIGURE update_latency``
     - at most 420 cycles
     - 357
     - 357
   * - Mutants caught, all modules
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - Lines covered
     - 90%
     - 1,472 of 1,478 (99.6%)
     - 1,472 of 1,478 (99.6%)
   * - Branches covered
     - 90%
     - 471 of 475 (99.2%)
     - 471 of 475 (99.2%)

The survivors are the three of the section "Mutants", and the points left uncovered are those of the section "Coverage". The gatesim check has not been run with the new cases.

Mutants
-------

The mutant check of sign-off (default seed, twelve runs) caught 28 of 30 mutants drawn over all modules and 19 of 20 in control logic, against bars of 26 and 14, in the mutant run of the bench of 46b0f4e, and again at 0402844 (``make function``: the same counts and the same three survivors). One further mutant of the first draw and two of the control draw were proved to change no output, and one mutant of each draw was set aside by the rule for RAM pins and scan mode.

Three mutants that survived earlier runs are caught by checks of a cycle count or an order that the interface fixes (Channel tracker interface, sections "Configuration boundary", "Ordering and collisions" and "Figures at the ports").

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Mutant
     - Caught by
     - What the run sees
   * - ``update_unit``: ``phase`` inverted in ``issue``
     - ``latency``
     - The first update after the reset issues one cycle earlier, so the training symbol gives 356 cycles instead of the exact 357.
   * - ``config_sync``: ``apb_running`` stuck at 1
     - ``apb_reset``
     - The core loads its status word at the third ``clk`` edge after the assertion, and the lock raised at the first or second edge goes with it. ``locked_event`` reads 0 after every one of the four releases.
   * - ``demap_scheduler``: ``current_context[0]`` forced to 0 in cycles without an issue
     - ``status``
     - While ``llr_tready`` is held, the idle cycles move the turn from context 1 to context 0, so context 0 is served before the rest of context 1.

Three mutants have survived. Sign-off put each of them through the twelve runs, which all passed, and its bounded proof ended undecided. The same draw on the same RTL does not always end the same way for ``product_imag_low[4]`` stuck at 1: in the recorded run of release 1.2 from an empty build/ (a9cb367) sign-off's bounded proof ended it as equivalent, so that run counts 29 of 30 caught over all modules, while the release run from an empty build/ at 8858a72 and the run at 9637dcd, on the same database, left it a survivor (28 of 30). The control draw gave 19 of 20 in both.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Survivor
     - What it changes
     - Status
   * - ``bin_input``: ``slot_config`` never reset
     - Nothing in any run, down to the cycle. After a core reset, a slot that is not valid shows its old settings instead of zeros on ``oldest_slot``.
     - A slot's settings are written when its first bin is queued, one cycle before the slot can issue, and only the oldest valid slot is read for an issued bin. The settings of a slot that is not valid still enter the tag and settings registers of the scheduler and the demapper in idle cycles, so a proof has to follow them through every unit up to the outputs. No such proof has been written, and the mutant stays listed.
   * - ``reliability_gate``: ``product_imag_low[4]`` stuck at 1
     - Nothing at any output.
     - Proved. ``tests/proofs/ls_partial_product.py`` builds a copy of ``reliability_gate`` whose only reader of the register sees bit 4 set, and Yosys proves the copy equal to the RTL (``equiv_make``, ``equiv_simple``, ``equiv_induct``), all 1,749 points. With ``--bit 6`` the same script fails on ``ls_4``, because that bit meets the high partial product and can carry into bit 8. The LS value is ``((high <<< 6) + low) >>> 8``, so bits 0 to 5 of the sum are those of the low product, and setting one of them never carries.
   * - ``soft_demapper``: ``pipeline_busy`` stuck at 1
     - The clock gate of the demapper path never closes. Every run is unchanged, down to the cycle.
     - The specification states this gate as power behaviour only (Channel tracker specification, section "Clocks, resets and modes"). The open gate shifts stale values through the pipeline in idle cycles, and the gate and the LLR output act only on valid bins. Only a probe of the gate's enable could see it, which sign-off does not allow. A bounded proof over ``soft_demapper`` alone, that its outputs agree whenever ``demapped_valid`` is set, did not finish within 30 minutes, and it would still leave the consumers to be shown, so the mutant stays listed.

Coverage
--------

The coverage check of sign-off over the twelve runs reached 1,462 of 1,468 lines (99.6%) and 467 of 471 branches (99.2%) at 0402844 (``make function``), where the twiddle table has two columns and the ready decision of the input stage selects among three count tests; at 46b0f4e it reached 1,482 of 1,488 lines and 464 of 468 branches. No exclusion is in force. The points below were not counted as reached.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Point
     - Reason
   * - ``sram_2p_256x16``, the load of the port B read register
     - Port B of ``u_reliability`` only writes, so no input reaches it. This is the one point that an exclusion could name.
   * - ``engine_sequencer``, the ``WAIT`` state held by a pending load batch of the job's own context
     - A job is requested only after its context's last batch has been accepted, and in no run was that batch still unwritten when the job reached the engine. Whether some input can reach it has not been shown, so it is left counted.
   * - ``reliability_gate``, the 16-QAM and 64-QAM items of ``ls_factor``
     - Reached. The model shows accepted bins with every one of the 14 LS factors in ``directed`` alone, but the simulator records no count inside this function.

Equivalence of the ready decision
---------------------------------

At 0402844 the input stage's ready decision takes its tests of the queue count after the edge from the count before it, one test for each step of -1, 0 and +1 (Channel tracker specification, section "RTL freeze"). ``tests/proofs/bin_input_ready.sh``, run by ``make proofs`` in continuous integration, reads the input stage of 93d0932 from the repository's history and the current one, and Yosys proves them equal (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``; 941 points, every register, output and internal wire that the two share by name). A copy in which the +1 step tests the count against 61 instead of 62 leaves four points unproven, and ``make proofs`` fails unless it does. The proof needs the history: in a checkout without 93d0932 it stops with an error.

Gate-level simulation
---------------------

The gatesim check of sign-off runs the twelve runs on the synthesized and on the final netlist, each from three random starts and from all ones. The release run of a75ec9b ran the testbench that checks the exact update latency, the turn order in ``status`` and the locks during APB resets in ``apb_reset``. All 96 simulations passed (24 items, each run on each netlist from four starts), and the equivalence check of the final netlist against the synthesized one passed with scan held off (``scan_en`` and ``test_mode`` at 0, the scan outputs not compared). The bench reaches nothing inside the design, so it runs on either netlist without change. The plusargs added for release 1.1 leave every run of release 1.0.1 unchanged (the twelve logs on ``rtl/`` are identical but for the simulator's own lines), and the sign-off run of release 1.0.1 at 8cfa427, with that testbench, passed all 24 items again (build G2 of the run record "Release 1.1"). The release run of 1.1 at d8ec93a passed the 24 items on the netlists of 1.1, with the three new cases in the ``latency`` run. The recorded run of release 1.2 from an empty build/ at a9cb367 and its release run from an empty build/ at 8858a72 passed the 24 items on the netlists of 1.2, with ``disable_in_flight`` and ``rejected_drift`` played in the ``apb_reset`` and ``modulations`` runs, as the run of the same netlists at 9637dcd had.

Model tests
-----------

``python3 -m pytest model/test_model.py`` runs the tests below on the model of release 1.2 unless a test names another release, and ``python3 model/make_cases.py`` writes the case files again (``--release 1.1`` for those of release 1.1). The R1 error is the rms error of the stored estimate against the true channel over the 52 occupied bins, relative to the rms of the true channel. It is bounded from the 20th data symbol on, because a weight of 3 moves the estimate a quarter of the way in each symbol and the error after training alone can exceed the bound (-16.0 dB on one channel).

.. list-table::
   :header-rows: 1

   * - Test
     - Bound
     - Result as run
   * - Inverse transform against ``numpy.fft.ifft``, 200 vectors with parts up to 16,000
     - 4 LSB
     - 1.86 LSB worst
   * - Forward transform against ``numpy.fft.fft``, 200 vectors with parts up to 350
     - 12 LSB
     - 8.00 LSB worst
   * - Truncation against explicitly zeroed taps, ``trunc_length`` 0, 1, 16, 40, 64 and 127
     - exact
     - exact
   * - R1, eight six-tap channels, 16-QAM at 30 dB, L = 16, weight 3, data symbols 20 to 48
     - below -20 dB (10%)
     - -21.1 dB worst channel, -28.1 to -37.4 dB for the other seven
   * - R1 with zero-loaded null words, same channels
     - must exceed -20 dB
     - -13.6 dB to -4.1 dB worst per channel, so every channel fails the bound
   * - Flat channel, noiseless, L = 16, bins 1, 26, 38 and 63 after training
     - within 0.1% of 1
     - exact (6,000 of 6,000)
   * - Flat channel, 16-QAM point 3+3j on bin 26
     - decided (3, 3), weakest LLR at least 4
     - passed
   * - Flat channel with zero-loaded null words, bin 26
     - rotation above 30 degrees
     - -34.4 degrees
   * - Flat channel, 200 data symbols all rejected (``llr_mult`` 0)
     - drift below 1% on every bin
     - no drift
   * - Known channel, training at 15 dB, 40 data symbols at 33 dB, each modulation
     - below -25 dB and at least 6 dB below the error after training
     - BPSK -26.5, QPSK -37.4, 16-QAM -39.7, 64-QAM -28.1 dB
   * - Flat channel, noiseless, decisions against the sent points, each modulation
     - every bin correct
     - passed
   * - Short, out-of-order, repeated and unoccupied-bin data symbols on a locked context
     - ``ERROR`` set, estimate unchanged, zero LLRs on unoccupied bins
     - passed
   * - Every bin rejected with ``stale_limit`` 3
     - ``STALE`` set by the third data symbol and not before
     - passed
   * - Core reset after training
     - unlocked, every ``STATUS`` bit unknown, next data symbol gives zero LLRs
     - passed
   * - APB reset after training, with a malformed and a well-formed data symbol during it
     - register access refused during the reset, LLRs and update on the old settings, ``ERROR`` of the context known and set after the release, every other bit unknown, context disabled and unlocked
     - passed
   * - APB reset started 340 and 341 cycles after the last bin of a training symbol
     - ``locked_event`` known and set after the release at 340, unknown at 341
     - passed
   * - Case files against a fresh run of ``make_cases.py``, and each script replayed through the model
     - identical, every read matches
     - passed
   * - Runs of ``design.json``
     - at most twelve, and every case of ``tests/cases`` played by exactly one run, after ``+test`` or in ``+then``
     - passed, 16 cases in 12 runs
   * - Release 1.1, flat channel, each modulation, thresholds 0, 1, 7 and 14, bins alternating between a weakest LLR at the threshold and one above it
     - 1.1 and 1.2: bins at the threshold rejected (age 1), bins above it accepted (age 0). 1.0.1: every bin accepted. Reliability is the target in all three.
     - passed
   * - Release 1.1, threshold 15, ``llr_mult`` 63, eight QPSK data symbols on a channel turning by 0.04 rad against a still channel with other data
     - 1.1 and 1.2: the same estimate after every symbol and every age 8. 1.0.1: the estimates part, and over half the bins are accepted.
     - passed
   * - Release 1.1, threshold 0, ``llr_mult`` 0, flat channel, 16-QAM
     - 1.1 and 1.2: every bin rejected (age 1), the estimate within 16 of its value after training. 1.0.1: every bin accepted.
     - passed
   * - Case files of release 1.1 against a fresh run of ``make_cases.py --release 1.1``, each script replayed through the 1.1 model, and the three new scripts through the 1.0.1 model
     - identical, every read matches, and the 1.0.1 model changes beats on every context of each new case
     - passed
   * - Release 1.2, ``ENABLE`` written to 0 after bin 10 of a QPSK data symbol of a locked context, then training and data again
     - 1.2: no zero LLR in the symbol, its update made, the context unlocked, and after the training locked again with no zero LLR in the data. 1.1: zero LLRs from bin 11 on, and the model refuses the last bin, whose update release 1.1 leaves undefined.
     - passed
   * - Release 1.2, ``apb_reset_release`` and a data symbol with ``wait 3`` before each bin
     - the symbol on the old copy (no zero LLR, update made), then ``ENABLE`` 0 and the context unlocked. A ``wait 4`` after the release is refused.
     - passed
   * - Release 1.2, 200 64-QAM data symbols at threshold 15 (every bin rejected, age 200), noise-free static channels: the three-tap channel of ``rejected_drift`` with weight 3 and 15, a six-tap channel with weight 0 at ``trunc_length`` 16, and two eight-tap channels with weight 3 and 15 at ``trunc_length`` 64
     - every estimate part within 12 LSB of its value after training. With both inverse roundings half up, as in release 1.1, the bound must be exceeded on every channel, and with the product's rounding alone half up on both eight-tap channels.
     - 5, 6, 0, 6 and 9 LSB. Half up: 1,001, 1,773, 204, 454 and 767 LSB. Product alone: 231 and 202 LSB.
   * - Release 1.2, the three-tap channel, contexts at threshold 15 and 0 on the same 150 noise-free 64-QAM data symbols, weight 3 and 15
     - no wrong decision on either context. With the inverse rounding half up, wrong decisions at threshold 15 and none at threshold 0.
     - none. Half up: 16 (weight 3) and 94 (weight 15) wrong decisions at threshold 15.
   * - Case files of release 1.2 that are new in 1.2, replayed through the 1.1 model
     - ``rejected_drift`` changes beats, and ``disable_in_flight`` is refused at the last bin of its first symbol in flight after at least 40 zero beats, while the 1.2 model gives no zero beat in the case
     - passed

Edge-copied null words also converge on most channels well below the bound (-29 dB to -41 dB after 48 symbols), while zero-loaded ones settle at the bias of the band edges. One channel (seed 8, a deep fade near bin 26) reaches only -23.0 dB after 48 symbols, which sets the margin of the bound.

Every test was seen to fail on a bad input: a sign error in either transform, an age compared with ``>`` instead of ``=``, a malformed symbol that sets no error, a core reset that keeps the lock, an APB reset that gives the core the reset values at once or leaves a later event unknown, a lock count that is one cycle longer, and a case file with one changed field. The zero-loaded null words fail the R1 bound by design. A 1.1 model that accepts at the threshold fails nine of the ten tests of release 1.1 (all but the one of the setting itself), and one that accepts only above ``threshold`` + 1 fails the alternating bins and both case-file tests of release 1.1. A 1.2 model that rounds the inverse transform half up fails the release setting, all five drift tests, both decision tests and the tests that use the case files, because ``make_cases.py`` then refuses ``rejected_drift`` (a wrong decision on context 0, bin 26). One that rounds only the inverse product half up fails the release setting, the two drift tests at ``trunc_length`` 64 and the same case-file tests, because context 0 of ``rejected_drift`` then ends 21 LSB from its training value at ``trunc_length`` 64. One that demaps with the live lock fails the release setting, both lock tests of release 1.2 and the case-file tests, because that model refuses the update of the first symbol in flight of ``disable_in_flight``.
