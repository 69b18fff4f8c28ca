Channel tracker specification
=============================

The channel tracker keeps the channel estimate of four OFDM contexts (two antennas on two 10 MHz channels) of the V2X modem. Every occupied bin is equalized against its context's stored estimate and sent to the decoder as simplified max-log LLRs. Decisions that pass a reliability gate, or the known training values, form a least-squares (LS) estimate of each bin. After a symbol's last bin, the transform engine takes that estimate to the delay domain, zeroes the taps at or beyond the programmed truncation length and transforms it back, and the update unit smooths the result into the stored estimate. The next symbol of that context is demapped with the new estimate, so the update closes a decision-feedback loop within the 8 us symbol (1,120 cycles at 140 MHz).

The block is one flat level on IHP SG13G2, built from the approved cell list. The ports and registers are given in the interface document (Channel tracker interface). This document gives the units, the arithmetic, the memories, the cycle budget, the clocks and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Bin input
     - ``bin_input``
     - AXI4-Stream slave with its edge registers, symbol checks, configuration snapshots, symbol buffer writes as four context queues
   * - Scheduler
     - ``demap_scheduler``
     - picks the next bin of a context that may issue, reads the symbol buffer, sets the update-pending flag, requests the context's job
   * - Soft demapper
     - ``soft_demapper``
     - reads the estimate, forms the equalizer products and the simplified max-log LLRs, scales and saturates them
   * - Reliability gate
     - ``reliability_gate``
     - hard decision, weakest LLR against the threshold, LS estimate, reliability and age, load batches
   * - Transform engine
     - ``transform_engine``
     - sequencer, ``butterfly_unit`` instances, ``bank_crossbar``, ``twiddle_table``, the four banks, load and unload slots
   * - Update unit
     - ``update_unit``
     - reads the transform result and the old estimate, writes the new estimate
   * - LLR output
     - ``llr_output``
     - skid buffer and AXI4-Stream master with its edge registers
   * - Control
     - ``apb_registers``, ``config_sync``
     - APB4 register file on ``pclk``, configuration copy to ``clk`` and status loop back
   * - Wrappers
     - ``sram_2p_256x32``, ``sram_2p_256x16``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - macros with their read-data registers, kit clock gate, two-stage synchronizer, reset synchronizer

The parameter ``BUTTERFLY_UNITS`` sets the butterfly units, with two banks for each. It is 2 in this block, since three units need nine macros against the seven of the statement of work. The RTL elaborates and synthesizes at 3.

Arithmetic
----------

All values are two's complement. A complex word holds I in bits [15:0] and Q in bits [31:16]. ``>>>`` is an arithmetic shift right (rounding toward minus infinity), ``sat16`` clamps to -32768 to 32767, and ``sat12`` to -2048 to 2047. Y is the received bin (12-bit I and Q) and H the stored estimate (16-bit I and Q), which holds four times the LS value in the units of Y.

Demapper
~~~~~~~~

.. code-block:: text

   Hd = H >>> 4                                  (each part, 12 bits)
   zr = Yr*Hdr + Yq*Hdq        zi = Yq*Hdr - Yr*Hdq
   p  = Hdr*Hdr + Hdq*Hdq
   T  = (p * G) >> 9           G = 1295 (16-QAM), 632 (64-QAM), 0 otherwise

   BPSK    L0 = zr
   QPSK    L0 = zr, L1 = zi
   16-QAM  L0 = zr, L1 = T - |zr|, L2 = zi, L3 = T - |zi|
   64-QAM  L0 = zr, L1 = 2T - |zr|, L2 = T - ||zr| - 2T|,
           L3 = zi, L4 = 2T - |zi|, L5 = T - ||zi| - 2T|

   s  = sat12(L >>> llr_shift)
   LLR = clamp((s * llr_mult) >>> 4, -15, 15)

Unused LLRs are zero. G is round(4096 g), where g is the grid unit of the constellation (1/sqrt(10) and 1/sqrt(42)), so that T is the decision threshold 2g scaled by the channel power. The LLRs are the simplified, piecewise-linear form of max-log demapping, scaled by the channel power: equal to max-log within two grid units of each bit's decision boundary, with the same sign and no larger magnitude beyond it. They are scaled by the channel power rather than divided by it, so no division is needed.

Gate
~~~~

The hard decision of a used bit is 1 when its LLR is zero or above. The decided point (dI, dQ) follows the Gray mapping of IEEE Std 802.11, clause 17: for 16-QAM, bits 00, 01, 11, 10 give -3, -1, 1, 3; for 64-QAM, bits 000, 001, 011, 010, 110, 111, 101, 100 give -7 to 7 in steps of 2; BPSK gives dI = 2b0 - 1 and dQ = 0, and QPSK dI = 2b0 - 1, dQ = 2b1 - 1. The weakest LLR is the smallest magnitude among the used LLRs. A data bin is accepted only when its weakest LLR is above ``threshold``.

.. code-block:: text

   accepted   weakest > threshold

   training   H = +4Y or -4Y, by the bin's L-LTF value
   accepted   c = Y * conj(d)                    (cr = Yr*dI + Yq*dQ, ci = Yq*dI - Yr*dQ)
              H = sat16((c * R) >>> 8)           R = floor(1024 / (g * |d|^2) + 0.5)
   rejected   H = the estimate that the demapper read

R takes one of 14 values, selected by modulation and |d|^2 (BPSK 1024, QPSK 724, and for 16-QAM and 64-QAM the values of the formula). The reliability word holds the weakest LLR magnitude in [3:0] and the age in [11:4]. A training bin writes 15 and age 0. A data bin of a locked context reads the word, writes its weakest magnitude, and sets the age to 0 when accepted, else to the old age plus one, held at 255. When the written age equals a non-zero ``stale_limit``, the context's stale event is raised. Marked bins and the data bins of unlocked contexts never access the word. An unmarked training bin writes it, locked or not, and whether or not its symbol ends well formed. A bin is locked or not with its symbol (section "Update-pending flag and symbol slots").

Threshold 15 rejects every data bin, because no LLR exceeds 15, and threshold 0 rejects a bin with a zero LLR among its used ones. A data symbol of a context at threshold 15 still updates. Its LS values are the words that the demapper read, so the new estimate does not depend on the received data, and the symbol keeps the estimate up to the rounding of the transforms, which does not accumulate from symbol to symbol (section "Transforms"). The context follows the channel on its training symbols alone, and the age of every bin grows by one in each data symbol.

Transforms
~~~~~~~~~~

Both transforms are radix-2 in place over the 64 words of the context's region, with the same butterfly: with inputs u at location i and v at location i + D, the sum goes to i and the difference times the twiddle W^m to i + D.

.. code-block:: text

   twiddle    C(m) = floor(4096 cos(2 pi m / 64) + 0.5), S(m) = floor(4096 sin(2 pi m / 64) + 0.5), m = 0 to 31
   inverse    stage s = 0 to 5, D = 32 >> s, pairs i with bit (5 - s) of i clear,
              m = (i mod D) << s, W = C + jS
              sum  = round_even((u + v) / 2)
              diff = sat16(round_even((u - v) * W / 2^13))
   forward    stage s = 0 to 5, D = 1 << s, pairs i with bit s of i clear,
              m = (bitrev6(i) mod (32 >> s)) << s, W = C - jS
              sum  = sat16(u + v)
              diff = sat16(((u - v) * W + 2^11) >>> 12)
   truncation the forward stage 0 reads location a as zero when bitrev6(a) >= trunc_length

``round_even`` rounds to the nearest integer, with ties to even. The complex product (u - v) * W is formed exactly before it is rounded. The inverse transform rounds half to even because a rejected bin, whose LS value is its own estimate, would otherwise take the bias of half-up rounding round the loop in every data symbol, and its estimate would drift without bound. The roundings of the forward product and of the smoothing settle. The inverse transform takes natural order to the delay domain in bit-reversed order and divides by 64. The forward transform takes bit-reversed order back to natural order. The twiddle is 14 bits and the difference 17 bits.

Loads and null bins
~~~~~~~~~~~~~~~~~~~

Each gate LS value of an unmarked bin of a symbol that can update is loaded into word *k* (the bin index) of the context's region. The null words (0 and 27 to 37) are not loaded by a data symbol and keep the last forward result. After a training symbol has been found well formed, and before its inverse transform, its null words are filled from the loaded edges:

.. code-block:: text

   word 0        = (H1 + H63) >>> 1        (each part)
   words 27..32  = H26
   words 33..37  = H38

Zero null words would bias the band edges after truncation (a flat channel would come back rotated by up to 34 degrees at bins 26 and 38), and a data symbol's LS values would be smoothed into that bias. Edge copies make a flat channel exact and keep the bias of a six-tap channel within the bound that the model test states.

Update
~~~~~~

For each occupied bin *k* with forward result r and old estimate h:

.. code-block:: text

   training   new = r
   data       new = sat16(h + (((r - h) * (weight + 1) + 8) >>> 4))

Memories
--------

All seven memories are ``RM_IHPSG13_2P_*_c2_bm_bist`` macros behind wrappers. The BIST inputs are tied inactive, the bit masks all ones, and ``A_DLY`` and ``B_DLY`` high. A port's read data goes straight into a register in the wrapper, so a read request in cycle *n* gives its data in cycle *n* + 2. The ports have no collision logic, and each wrapper asserts in simulation that no address is read on one port and written on the other in the same cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Address
     - Word
     - Port A
     - Port B
   * - ``u_estimate``
     - 256x32
     - context, bin
     - H
     - demapper reads
     - update unit reads old, then writes new
   * - ``u_reliability``
     - 256x16
     - context, bin
     - reliability [3:0], age [11:4]
     - gate reads
     - gate writes
   * - ``u_symbol_buffer``
     - 256x32
     - context, slot
     - I [11:0], Q [23:12], bin [29:24], training [30], last [31]
     - bin input writes
     - scheduler reads
   * - ``u_engine.u_bank0`` to ``u_bank3``
     - 256x32
     - context (bits [5:4]), word of bank (bits [3:0])
     - complex sample
     - engine and unload read
     - engine and load write

Location *a* of a context lies in bank {a[1] xor a[2] xor a[3] xor a[4] xor a[5], a[0]} at word a[5:2]. The two butterflies issued together differ in bit 0 of i, or in bit 1 in the stages of distance 1, which puts their four operands in four banks. Four consecutive locations also fall in four banks, which the load batches and unload reads use.

Update-pending flag and symbol slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bin input keeps, for each context, up to two symbol slots: the symbol's settings snapshot, whether it is training, whether it is closed (its last bin has arrived), whether it is well formed, and its count of queued bins. The scheduler issues only bins of the oldest slot, so it knows in the issuing cycle whether a bin is its symbol's last one. In that cycle it sets the context's update-pending flag when the symbol will update, that is when it is well formed and either training or locked. The flag is cleared by the last estimate write of the update, or by the core reset. Bins of a context are issued only while its flag is clear and no hold is running. After any last bin, updating or not, a hold keeps the context from issuing until the gate has finished with that bin, and the slot is then freed. The read side derives the out-of-order and unoccupied marks again from the bins as it reads them, since the buffer word has no room for them.

Each context has a lock. The last estimate write of a training update sets it, the core reset clears it, and it stays clear while the core's copy shows the context disabled. The scheduler issues every bin of a symbol with the lock that its context had when the symbol's first bin was issued (``symbol_locked``). The lock travels in the bin's tag and decides the symbol's loads, the estimate read and the zeroing of the LLRs in the demapper, and the gate's access to the reliability word. A disable or an APB reset in mid-symbol therefore changes neither the loads nor the LLRs of the symbol in flight, and a symbol that was locked still updates. Between symbols ``symbol_locked`` follows the lock, so a symbol queued behind a training symbol is issued with the lock that the training update sets.

Cycle budget
------------

A context's job is the null fill (training only), six inverse and six forward stages of 16 cycles with two butterfly units, and the pipeline drain. A stage starts while the previous one drains. The issue order within each stage is chosen so that no read reaches a location before the previous stage has written it, and any stall that the order cannot avoid is counted here. The load batches and unload reads take free issue cycles.

.. list-table::
   :header-rows: 1

   * - Step, one context without contention
     - Cycles (estimate)
   * - last bin accepted to last load batch written
     - 40
   * - null fill (training only)
     - 20
   * - twelve stages of 16, plus the drain
     - 200
   * - unload and update, 52 bins at one bin per two cycles
     - 110
   * - update pipeline and pending flag cleared
     - 10
   * - total, against the limit of 420
     - 380

Four contexts sustained cost about 4 x (192 + 14 + 14) = 880 engine cycles, plus the drains, against 1,120.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup / hold uncertainty
   * - ``clk``
     - 7.142 ns
     - 50 ns
     - 0.21 / 0.05 ns
   * - ``pclk``
     - 20 ns, asynchronous to ``clk``
     - 50 ns
     - 0.6 / 0.05 ns

The modes are ``func`` and ``shift``. Every register is a scan flop of the one approved family, and each chain stays in one clock domain, because the approved list has no lock-up latch. There are eight chains, seven on ``clk`` and one on ``pclk``. ``test_mode`` bypasses both reset synchronizers. Clock gates (``sg13g2_slgcp_1``, test enable from ``scan_en``) stop the engine, the demapper path, the update unit and the register file while they are idle.

The configuration crosses to ``clk`` as a held word with a request and acknowledge loop. The ``pclk`` side loads the held word and inverts its request only while the acknowledge equals the request. It sends a copy when a register was written, when the core asks for one and after its own reset. The core copies the held word whenever its synchronized request differs from its acknowledge, and then sets the acknowledge equal to it. The core asks for a copy with a level that is set by its reset and cleared by the next copy. The held word has no reset and changes only while no copy is in flight, so neither reset alone can tear it. Status crosses back the same way: the ``pclk`` side requests, and the core loads its held status word (the lock states and the events since the last load) only then. Every crossing is bounded by ``set_max_delay`` of one destination period.

Floorplan
---------

The outline is a rectangle of 1.4 to 1 at 56% utilization (standard cells and macros over the core). It is sized for the routed cell area of the first full pass (run record "First full pass"), which was 15% above the synthesized area once the clock tree, timing repair, hold buffers and antenna diodes were in.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis, without ABC's buffers (commit eac66db)
     - 49,472 (7,165 flip-flops), 841,297 um2
   * - Cells after placement (commit f2b244d)
     - 57,110, 904,936 um2
   * - Cells after routing, without fill (commit 3890324)
     - 62,564, 971,136 um2
   * - SRAMs (six 256x32, one 256x16)
     - 635,120 um2
   * - Core, (971,136 + 635,120) / 0.56 on the site and row grid
     - 2,004.00 x 1,432.62 um, 2,870,970 um2
   * - Die, with a margin of 10.08 um east and west and 11.34 um north and south
     - 2,024.16 x 1,455.30 um, 2,945,760 um2

The first full pass was built on a core of 2,027.52 x 1,447.74 um, sized from the synthesized area with a 20% allowance, and ended at 54.7%. The statement of work expects about 31,000 cells. The registers and the wide datapaths of the demapper, the gate and the update unit take the difference (Synthesis size at two and three butterfly units, in the run records), and the ceiling of 62,000 cells holds.

The four banks stand round a square engine region of 760 um at the south-west corner, each with its pin edge toward it. The other three SRAMs are horizontal strips with their pin edges toward the logic that uses them. Metal5 is the only signal layer above a macro and runs east to west, so each macro blocks north-south wiring below Metal5. The engine region is square so that no macro lies between two engine cells, which in a channel between two rows of banks could not be kept (run record "Engine floorplan").

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
     - Faces
   * - ``u_engine.u_bank0``
     - MX
     - south edge, under the engine region
     - engine, north
   * - ``u_engine.u_bank2``
     - R0
     - above the engine region
     - engine, south
   * - ``u_engine.u_bank1``
     - R90
     - west edge, beside the engine region
     - engine, east
   * - ``u_engine.u_bank3``
     - MXR90
     - east of the engine region
     - engine, west
   * - ``u_symbol_buffer``, ``u_estimate``
     - R0
     - north edge, west and east
     - bin input and demapper, south
   * - ``u_reliability``
     - MX
     - south edge, east
     - gate, north

``u_bank0`` and ``u_bank2`` end 40 um short of the region's east side, and the upright banks start level with its south side, so that the region's north-east and south-east corners open to the rest of the core. The load, unload and job interfaces leave through these corners. The other units fill the band above ``u_bank2`` and the east part of the core. Each macro has a halo of 40 um at its ends and 20 um along its long edges, so the upright banks keep 20 um at their pin edges, as the horizontal ones do. The pocket west of ``u_bank0`` and south of ``u_bank1`` is closed to cells. Bins enter on the west edge above ``u_bank2``, LLRs leave on the east edge, and APB, clocks, resets and scan are on the north edge, in the gap between the north macros, which a soft blockage keeps free of logic. Signals use Metal1 to Metal5. The grid is Metal1 rails, Metal5 horizontal straps that cross the supply pins of the horizontal SRAMs on Metal4, and TopMetal1 vertical straps that carry the block's supply pins and cross the supply pins of the upright banks. TopMetal2 is left to the chip.

The engine's cells are its flops and SRAMs and the logic that only they feed, or that mixes their outputs with others' on the way to an engine input. They are held in an exclusive region between the banks' halos during global placement, and released before legalization so that later buffers are placed freely. The region is sized for the 356,000 um2 that the engine takes with the placer's padding at the placer's density for the other units (about 0.66). All of the engine area lay in the region after placement at a91c190 (16,864 cells, 252,505 um2).

The SRAM clock pins are driven from an early branch of the core clock tree, so that they lead the register clock. The lead gives the 5.3 ns read more room and helps the macros' input hold, since the approved list has no delay cell. The plan set it at 0.8 to 0.9 ns at the slow corner. With the square floorplan and the balanced tree the banks' lead is 0.57 to 0.61 ns, and the window is now the read path and hold slack at every SRAM pin rather than a lead figure. In the release run of 2b34009 the read paths out of the SRAMs have 0.42 ns or more, setup into the macros has over 1.0 ns, and input hold is met at every pin, where the ECO rounds and the hold patch stage put hold buffers. In the recorded run of 9f348c4 the banks' lead is 0.63 to 0.66 ns, the read paths have 0.595 ns or more and input hold 0.051 ns or more.

The lead follows from the 256x32 macro's Liberty tables at the slow corner (``slow_1p08V_125C``).

.. list-table::
   :header-rows: 1

   * - Item
     - Slow corner
     - Fast corner
   * - ``A_CLK`` to ``A_DOUT``, 0.8 to 64 fF
     - 5.25 to 5.39 ns
     - not binding
   * - address hold after ``A_CLK``, 8 to 100 ps input slew
     - 0.76 to 0.85 ns
     - 0.29 to 0.34 ns
   * - read path budget: period less uncertainty and 5% derate on the read
     - 7.142 - 0.21 - 5.66 = 1.27 ns
     -

Without a lead, 1.27 ns must hold the wire from the macro and the setup of the capturing flop, and every address and control pin needs 0.85 ns of hold, which only a chain of buffers could give, since the approved list has no delay cell. A lead of 0.8 to 0.9 ns raises the read budget to about 2.1 ns and leaves the address pins with a hold margin of 0 to 0.1 ns from the lead alone, so that the clock-to-output of the launching flop (about 0.3 ns) covers the rest. The shorter wires of the square floorplan let the read paths close with the lower lead, and the hold repair covers the input pins. A larger lead would take the same time from the address and write paths into the macro, whose setup is negative (-0.74 ns).

Spare cells
-----------

A spare set stands at each point of a 12 by 9 grid over the core that falls on rows, the engine region included, which gave 73 sets and 10,993 um2 (1.2% of the cell area) at a91c190 and 67 sets and 10,090 um2 on the final floorplan of 1af7b22. A set holds one each of ``sg13g2_inv_2``, ``nand2_1``, ``nor2_1``, ``mux2_1``, ``a21oi_1``, ``o21ai_1`` and ``sdfrbpq_1``, with three ``tielo`` cells and one ``tiehi``. Every input is tied low, apart from the flop's ``RESET_B``, which is tied high, and its ``CLK``, which is on the core clock so that the tree reaches it. Cells are named ``spareN_MASTER`` and ties ``spareN_tieloK`` and ``spareN_tiehi``. The gates and ties are dont_touch, so no repair sizes or removes them. The flops are left free, since a dont_touch sink stops the tree builder. They are on no scan chain. A metal-only change disconnects a spare input from its tie and routes it.

Approved cells
--------------

The flow derives the approved Liberty, LEF and don't-use list from the kit at build time. Kept are ``inv`` and ``buf`` in drives 1 to 8, ``nand2``, ``nand2b``, ``nand3``, ``nand3b``, ``nor2``, ``nor2b``, ``nor3``, ``and2``, ``and3``, ``or2``, ``or3``, ``xor2``, ``xnor2``, ``mux2``, ``a21oi``, ``a22oi`` and ``o21ai`` in drive 1, the ``sdfrbpq_1`` scan flop, ``slgcp_1``, ties, fill, decap and ``antennanp``. Every other cell is removed. A script checks every instance of the final netlist and of the GDS against this list.

Unit interfaces
---------------

The units meet on the interfaces below. ``channel_tracker_pkg`` holds the shared types.

.. list-table::
   :header-rows: 1

   * - Interface
     - From, to
     - Signals
     - Rule
   * - Core configuration
     - ``config_sync`` to core units
     - ``core_config`` (``core_config_t``), ``config_valid``
     - ``core_config`` changes only two cycles after a copy is seen, and ``config_valid`` rises in the same cycle with the first copy after the core reset. A copy of a held word that the APB reset has marked invalid changes nothing in the core.
   * - Status events
     - core units to ``config_sync``
     - ``status_events`` (``status_events_t``, one-cycle pulses), ``locked[3:0]``
     - ``config_sync`` keeps the pulses sticky until the next status load. While the core sees the APB side in reset, it acknowledges a status request without loading, so events raised then stay sticky.
   * - Load batch
     - gate to engine
     - ``load_valid``, ``load_ready``, ``load_context[1:0]``, ``load_word[3:0]`` (location bits [5:2]), ``load_mask[3:0]``, ``load_data[3:0][31:0]``
     - Valid and ready handshake. Lane *j* is location 4 ``load_word`` + *j*, written when ``load_mask[j]`` is set.
   * - Job
     - scheduler to engine
     - ``job_valid``, ``job_ready``, ``job_context[1:0]``, ``job_training``, ``job_weight[3:0]``, ``job_length[6:0]``
     - Raised after the symbol's last load batch has been accepted. The engine writes every accepted batch before the job's first read.
   * - Update done
     - update unit to scheduler
     - ``update_done``, ``update_done_context[1:0]``, ``update_done_training``
     - One-cycle pulse in the cycle after the last estimate write.
   * - SRAM port
     - unit to wrapper
     - ``*_en``, ``*_write``, ``*_address``, ``*_write_data``, ``*_read_data``
     - Request in cycle *n*, read data in cycle *n* + 2.

RTL freeze
----------

The RTL is frozen at commit eac66db. A later change needs a reason from a report, a review or a failing test, and the coverage check of sign-off runs in continuous integration from the freeze on.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f972cb8
     - The crossbar registers each write's bank enables, addresses and port selects one cycle ahead, and the butterfly's first stage adds without carry-in. A load batch is written one cycle later.
     - The first routed database missed setup by 3.06 ns at ``slow_1p08V_125C`` on the engine's write path (record of the first full pass).
   * - 3b87f20
     - The crossbar's port selects are flat vectors instead of two-dimensional packed arrays, with the same logic.
     - The four-state simulation of ``make signoff`` at bd3b558 failed, because Icarus Verilog does not accept loop variables as indices into those selects.
   * - 22f9479
     - The twiddle table holds C(m) and S(m) only. Its third column, -S(m), has been unconnected since the butterfly flips the sign of its recoded sine digits for the inverse direction.
     - Tidy-up before release: a generated table carries no column that the engine does not read. Synthesis gives 49,665 logic cells against 49,702, and the bench, coverage and mutant results are unchanged (``signoff run --only design,bench,mutants,coverage``).
   * - 0402844
     - The input stage's ready decision takes the tests of the queue count after the edge (equal to 64, below 63) from the count before it, one test for each step of -1, 0 and +1, and selects by the step. The count register and its update are unchanged.
     - After global route at 1883c9d the slowest path to ``bin_tready`` ran through 36 cells from ``u_bin_input.beat_context[1]`` and missed by 0.541 ns at ``slow_1p08V_125C``; the same endpoint was the last miss of the empty-build run of 51d18a5. The decision tested the sum of the count and the step, so the beat's context select, the step, the sum and the compares lay in series. ``make proofs`` proves the new input stage equal to that of 93d0932 (registers, outputs and next-state functions, by induction in Yosys), and fails on a copy with one test moved.
   * - 4ac9093
     - The gate accepts a data bin only when its weakest used LLR is above ``threshold``. The inverse transform rounds its sum and its product half to even. The scheduler issues every bin of a symbol with the lock of its first bin.
     - The strict threshold of release 1.1, until then a metal-only change on the database of release 1.0.1, is brought into the RTL. With half-up rounding in the inverse transform the estimate of a rejected bin drifted without bound. A disable in mid-symbol left the gate's load-batch record stale, which stopped that context's update.
