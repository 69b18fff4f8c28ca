Channel tracker interface
=========================

The channel tracker (``channel_tracker``) receives frequency-domain bins from the FFT front end, sends simplified max-log LLRs to the decoder and is programmed over APB. This document gives what is seen at the ports and in the registers. The arithmetic that produces every LLR and estimate is given in the specification (the plan, section "Arithmetic"), and the reference model in ``model/`` follows it bit for bit.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 140 MHz (7.142 ns). Every port except the APB and scan ports is timed to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low. Asserted asynchronously, released through a two-stage synchronizer on ``pclk``.

Bin input (AXI4-Stream slave, west edge)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``bin_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``bin_tready``
     - out
     - 1
     - Beat accepted when high together with ``bin_tvalid``.
   * - ``bin_tdata``
     - in
     - 24
     - [11:0] I, [23:12] Q, two's complement.
   * - ``bin_tuser``
     - in
     - 9
     - [1:0] context, [7:2] FFT bin index (0 to 63), [8] training.
   * - ``bin_tlast``
     - in
     - 1
     - Last bin of the context's symbol.

Every beat is one bin of one context. A context's symbol is the run of its beats up to and including the beat with ``bin_tlast``. Beats of different contexts may interleave in any way.

A symbol is well formed when its bins are exactly the 52 occupied bins 1 to 26 and 38 to 63 in ascending order, each exactly once, and every beat has the training flag of its first beat. Any other symbol is malformed. A beat is a training bin when its own training flag is set, whatever the other beats of its symbol carry. A malformed symbol is still demapped bin by bin, but it never changes the estimate, and it sets the context's ``ERROR`` status bit when its last bin is accepted.

Within a symbol, a bin is marked out of order when its index is not above every index accepted before it in that symbol, and marked unoccupied when its index is 0 or 27 to 37. A repeated bin is always out of order. Marked bins never read or write the reliability memory and are never loaded into the transform banks.

``bin_tready`` is low while ``rst_n`` is asserted, until the first configuration copy after the core reset has arrived, while the symbol buffer queue of the beat's context is full (64 bins), and while the beat is the first bin of a symbol whose context already holds two symbols that have not left the gate (see "Configuration boundary"). Because ``bin_tready`` is a register, it is also low in every other cycle while any context holds a complete symbol that has not left the gate or 63 or more queued bins, and in two of every three cycles while a context's queue is full or holds two such symbols. A beat that its own context can take is then accepted within three cycles. These conditions depend on the beat, so ``bin_tready`` may fall while ``bin_tvalid`` is high with the same beat waiting, as AXI4-Stream allows.

Bins of a disabled context are accepted and dropped, and raise no status event. Whether a context is enabled is decided once for each symbol, when its first bin is accepted.

LLR output (AXI4-Stream master, east edge)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``llr_tvalid``
     - out
     - 1
     - Beat valid. Low while ``rst_n`` is asserted.
   * - ``llr_tready``
     - in
     - 1
     - Decoder ready.
   * - ``llr_tdata``
     - out
     - 36
     - Six 5-bit two's complement LLRs, LLR *i* in bits [5i+4:5i], and the bin index in [35:30].
   * - ``llr_tuser``
     - out
     - 2
     - Context.
   * - ``llr_tlast``
     - out
     - 1
     - The bin arrived with ``bin_tlast``.

Every accepted data bin of an enabled context leaves as one beat, in the order of arrival within its context. Beats of different contexts leave in the turn order of the scheduler (see "Ordering and collisions"). Training bins and bins of disabled contexts produce no beat. A positive LLR means that the bit is more likely 1. LLRs lie in -15 to 15.

The used LLRs for each modulation are LLR0 (BPSK), LLR0 and LLR1 (QPSK), LLR0 to LLR3 (16-QAM) and LLR0 to LLR5 (64-QAM), with the bit order of IEEE Std 802.11, clause 17: the first half of the bits comes from I and the second half from Q. Unused LLRs are zero. Every LLR of a beat is zero for a bin marked unoccupied, and when its context was unlocked as the symbol's first bin was demapped. Every bin of a symbol is demapped with that lock, so a data symbol queued behind a training symbol leaves with the lock that the training update sets.

APB4 (north edge)
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - Write.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - Byte strobes. A byte lane whose strobe is low keeps its value.
   * - ``apb_pprot``
     - in
     - 3
     - Ignored.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid in the access phase.
   * - ``apb_pready``
     - out
     - 1
     - High in the access phase of every transfer (no wait states), low in reset. A transfer whose setup phase starts at the first ``pclk`` edge after ``presetn`` rises gets one wait state.
   * - ``apb_pslverr``
     - out
     - 1
     - High in the access phase of a transfer to an unmapped address, or of a write to ``STATUS_LIVE``. Such a write changes nothing, and such a read returns zero.

Every output is driven from a register. A transfer is accepted in its access phase (``apb_psel`` and ``apb_penable`` high), one ``pclk`` cycle after its setup phase. While ``presetn`` is asserted, ``apb_pready`` is low and nothing is written.

Scan and test (north edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``test_mode``
     - in
     - 1
     - Low in functional use. High, it bypasses both reset synchronizers so that ``rst_n`` and ``presetn`` reach the registers directly.
   * - ``scan_en``
     - in
     - 1
     - Shift enable. It also forces every clock gate open.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``pclk``.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs. Low in the RTL, which has no chains.

Registers
---------

Every register is 32 bits wide. Unlisted bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ENABLE``
     - [3:0]
     - RW
     - 0
     - Context enables, bit *c* for context *c*.
   * - 0x004
     - ``UPDATE``
     - [3:0] ``weight``, [14:8] ``trunc_length``, [23:16] ``stale_limit``
     - RW
     - weight 3, trunc_length 16, stale_limit 32
     - Smoothing weight: a data update moves the estimate by (weight + 1)/16 of the way to the new result. Taps at or beyond ``trunc_length`` are zeroed (0 zeroes every tap, 64 and above keep all). A bin whose age reaches ``stale_limit`` sets ``STALE`` (0 never does).
   * - 0x010 + 4 *c*
     - ``CONTEXT0`` to ``CONTEXT3``
     - [1:0] ``modulation``, [7:4] ``threshold``, [13:8] ``llr_mult``, [19:16] ``llr_shift``
     - RW
     - modulation 1, threshold 4, llr_mult 16, llr_shift 10
     - Modulation 0 BPSK, 1 QPSK, 2 16-QAM, 3 64-QAM. A data bin is accepted when its weakest used LLR magnitude is above ``threshold``. LLR scaling as given in the specification.
   * - 0x020
     - ``STATUS``
     - [3:0] ``error``, [7:4] ``stale``, [11:8] ``locked_event``
     - W1C
     - 0
     - Sticky events for each context: a malformed symbol was accepted, a bin's age reached ``stale_limit``, a training update finished, whether or not the context was already locked. Writing 1 clears a bit.
   * - 0x024
     - ``STATUS_LIVE``
     - [3:0] ``locked``
     - RO
     - 0
     - The context is locked, as of the last status transfer from the core.

Register writes take effect in the core through the configuration copy described below. ``STATUS`` and ``STATUS_LIVE`` follow the core through the status loop. An event in the core shows in ``STATUS``, and a change of lock in ``STATUS_LIVE``, within 16 ``pclk`` cycles. A write of 1 to a ``STATUS`` bit in the same cycle as a new event for that bit leaves the bit set.

Configuration boundary
----------------------

Each context's settings (its enable, ``CONTEXTc`` and the ``UPDATE`` fields) are taken once for each symbol, from the core's configuration copy, in the cycle in which the symbol's first bin is accepted. They stay with that symbol through demapping, the gate, the transforms and the update, whatever is written later. The core holds at most two symbols of each context that have not passed the gate, and holds back a third context's first bin until the oldest has passed.

A register write reaches the core's copy within 12 ``clk`` cycles plus 4 ``pclk`` cycles after its access phase, and never before the access phase. A symbol whose first bin is accepted in between may use either value of each changed field, but never a mix within one field. Software that needs a given symbol to use new settings writes them before that symbol's first bin is sent.

A data symbol updates the estimate only when its context was locked as its first bin was demapped and it is well formed. A training symbol updates the estimate when it is well formed. A context becomes locked when the estimate writes of a training update have finished, and unlocked by a core reset or while the core's copy shows it disabled. The lock and its ``locked_event`` come no sooner after the training symbol's last bin than the figure given in "Figures at the ports".

The lock with which a symbol's first bin is demapped holds for every bin of the symbol (see "LLR output"). It also decides the gate's access to the reliability words and whether the symbol updates the estimate. A disable or an APB reset after the first bin therefore changes neither the LLRs nor the update of the symbol in flight, and a symbol that was locked still updates the estimate. Whether the LLRs of a symbol that is queued or in flight when its context is disabled are zero is not defined, because it depends on whether the disable reaches the core before the symbol's first bin is demapped. Either way the whole symbol is demapped with one lock.

The reliability gate accepts or rejects each unmarked data bin of a symbol demapped with its context locked. An accepted bin gives the update its decision-directed LS value, and a rejected bin gives the estimate word that it was demapped with. A bin is accepted when its weakest used LLR magnitude is above ``threshold``, so threshold 15 rejects every data bin and the context follows the channel on its training symbols alone, and threshold 0 rejects a bin whose weakest used LLR is zero (Channel tracker specification, section "Gate").

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Demapper read and update-unit write of one estimate word
     - Cannot meet. A context's bins are demapped only while no update of that context is pending, and its update-pending flag is set in the cycle in which the scheduler issues the symbol's last bin.
   * - Next symbol's bins and the previous symbol's update
     - The next symbol's first bin is demapped only after the previous symbol's last estimate write, so it always uses the updated estimate.
   * - Gate read and gate write of one reliability word
     - Cannot meet. Within a symbol, unmarked bins have distinct indices. After a context's last bin is issued, the context issues nothing until the gate has written that bin's reliability word.
   * - Two symbol-buffer queues
     - Each context has its own 64 slots. The bin input writes port A, the scheduler reads port B, and a slot is read only after its write.
   * - Transform-bank ports
     - The engine reads port A and writes port B. Load batches and unload reads take free issue cycles of the engine, so they never meet a butterfly access of the same port. A context's region is loaded only while no job of that context is in the engine.
   * - Register write and configuration copy in flight
     - The copy in flight is completed unchanged, and the write is sent in the next copy. The held word never changes while a copy is in flight.
   * - Two status events within one ``pclk`` period
     - Both are kept. Events are sticky in the core until a status transfer takes them.
   * - Bins of different contexts
     - Within a context, LLRs leave in arrival order. Between contexts, the block stays with one context while that context has a bin ready to demap and then moves to the next context in ascending order (3 is followed by 0) that has one, counting from the last context served even across cycles in which no bin was demapped, and from context 0 after a core reset.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Empties the symbol buffer queues and the pipelines, clears every context's update-pending flag and lock, drops the LLR beat that was waiting, and drops the status events that no status transfer has taken. ``bin_tready`` and ``llr_tvalid`` are low from the assertion until the first configuration copy after the release has arrived, and ``bin_tready`` rises one ``clk`` cycle after it. The first copy arrives within 12 ``clk`` cycles plus 4 ``pclk`` cycles after ``rst_n`` rises, while ``presetn`` is high. The registers keep their values, and the core requests a fresh copy of them when its reset ends. The estimate and reliability memories keep their contents, which are not used again before a training update rewrites them.
   * - ``presetn`` alone
     - Returns every register to its reset value, so every context is disabled, and clears ``STATUS`` and ``STATUS_LIVE``. The core keeps running with its copy, then takes the reset values in a copy that arrives within 12 ``clk`` cycles plus 8 ``pclk`` cycles after ``presetn`` rises. Symbols already accepted keep their settings, and a symbol whose first bin has been demapped keeps its lock (see "Configuration boundary").
   * - Both
     - Both of the above. The core starts when both resets have ended and a copy has arrived.

The first transfer after a reset ends is served normally: an APB transfer whose setup phase starts at the second ``pclk`` edge after ``presetn`` rises or later (an earlier one gets one wait state), and a bin offered in the first ``clk`` cycle in which ``bin_tready`` is high.

Figures at the ports
--------------------

The update latency of one context without contention (from the acceptance of a symbol's last bin to the first LLR beat of that context's next symbol, already waiting) is at most 420 cycles. The figures of this section are counted in ``clk`` rising edges, from the edge that accepts the last bin to the edge that transfers the first LLR beat, or to the edge that sets the lock. When no other context is active, the context's previous update has finished and ``llr_tready`` is held high, the figures below are exact. The block is built with two butterfly units.

.. list-table::
   :header-rows: 1

   * - After the last bin of
     - Event
     - Two butterfly units
     - Three butterfly units
   * - a training symbol
     - first LLR beat of the next symbol
     - 357 cycles
     - 315 cycles
   * - a data symbol that updates the estimate
     - first LLR beat of the next symbol
     - 348 cycles
     - 305 cycles
   * - a training symbol
     - lock and ``locked_event``
     - 341 cycles
     - 299 cycles

Four contexts of well-formed symbols are sustained in 1,120 cycles per four-context symbol when no context sends more than four symbols in a row. A context's symbols wait on its own update, so longer runs of one context take longer. The bench measures the latency and the sustained rate (``FIGURE update_latency`` and ``FIGURE symbol_cycles``).
