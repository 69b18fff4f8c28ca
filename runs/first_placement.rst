First placement
===============

The first placements of the whole netlist with scan stitched (RTL 468be87, flow 4d794e1) missed the placed-timing target of -0.36 ns at ``slow_1p08V_125C`` by about 1 ns. The logic of the worst paths was short enough. Timing repair had made them long.

.. code-block:: text

   setup WNS -1.359 ns, TNS -63.392 ns (slow_1p08V_125C)
   utilization 52.1% (cells 909717 um2, macros 635120 um2, core 2965319 um2)
   cells 58349 with buffers, 52152 without
     repair_buffers   6036

Cause
-----

``repair_timing`` strung chains of 20 to 45 ``rebuffer`` cells (``sg13g2_buf_1``, fanout one, about 0.1 ns each) into the critical paths themselves. Three path families carried them.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack, ns
     - Chained buffers
     - Logic without the chain, ns
   * - ``u_engine.units[0].u_butterfly.inverse`` to ``units[1].u_butterfly.sum_first[29]``
     - -1.359
     - 25
     - 5.4
   * - ``u_engine.operation_flags[6]`` to ``u_engine.bank_write_address[12]``
     - -0.870
     - 33
     - 3.5
   * - ``u_bin_input.oldest[0]`` to ``u_scheduler.job_slot_training[0]``
     - -0.821
     - 34
     - 4.5

.. code-block:: text

   0.101    0.000    4.943 ^ rebuffer36500/A (sg13g2_buf_1)
   0.045    0.000    5.082 ^ rebuffer36499/A (sg13g2_buf_1)
   ...                          (22 more)
   0.038    0.000    7.373 ^ rebuffer36475/A (sg13g2_buf_1)
   0.107    0.000    7.939 ^ u_engine.units[1].u_butterfly.sum_first[29]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                    -1.359   slack (VIOLATED)

The reset of the core domain also missed recovery by 0.238 ns. ``repair_design`` buffered the synchronizer's output (``u_core_reset.stage2``, through the ``test_mode`` bypass multiplexer) as a chain of ``sg13g2_buf_1`` levels of fanout eight, with a ``sg13g2_buf_2`` driving 486 fF at its head. An earlier placement of the same RTL before the tag change had the same reset tree and WNS -1.115 ns.

Two address pins of ``u_symbol_buffer`` (``A_ADDR[6]`` and ``A_ADDR[7]``) had a slew of 1.29 ns against the macro's limit of 0.60 ns, driven by one ``sg13g2_buf_1`` over about 630 um.

Fix
---

Three changes went into the placement script, and the RTL lost 1,285 cells in the same step (flow f2b244d, RTL eac66db).

- After the first timing repair, every ``rebuffer`` cell whose only load is another buffer within 30 um is removed by name, and a second repair pass sizes, swaps pins and clones without buffering. The names are listed explicitly, because ``remove_buffers`` without names strips every buffer.
- Every net with more than eight ``RESET_B`` loads, other than a tie net, gets a balanced tree of ``sg13g2_buf_4`` leaves and ``sg13g2_buf_8`` above them, grouped by location in eights. The core reset after the ``test_mode`` multiplexer (1,140 pins) takes three levels.
- Repair works to a 1.0 ns slew instead of the Liberty limit of 2.5 ns, so that a single-load net such as a 700 um wire from an ``a21oi_1`` is buffered. A last ``repair_design`` before the final detailed placement mends the SRAM pins.

Ties are shared in groups of eight by location, and an SRAM's tie pins only with pins of the same SRAM.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at ``slow_1p08V_125C``, ns
     - -1.359
     - -0.185
   * - Setup TNS, ns
     - -63.392
     - -0.793
   * - Recovery WNS, ns
     - -0.238
     - +3.656
   * - Cells, with buffers
     - 58,349
     - 57,104
   * - Cells, without buffers
     - 52,152
     - 50,428
   * - Tie cells
     - 1,397
     - 958
   * - Utilization
     - 52.1%
     - 52.5%

The worst path after the fix is the butterfly sum from ``u_engine.units[0].u_butterfly.inverse``, which feeds the carry-in of both units' adders from one flop. Synthesis mapped the carry-in through a ripple of about 20 gates, although the RTL writes a prefix adder, and the flop is placed far from the second unit. Hold at placement (-0.644 ns with ideal clocks) falls on the SRAM inputs, which the clock tree's SRAM lead is meant to cover, and is left to the clock-tree stage.

.. code-block:: text

   Startpoint: u_engine.units[0].u_butterfly.inverse$_DFF_P_
   Endpoint: u_engine.units[1].u_butterfly.sum_first[30]$_DFF_P_
     0.333 ^ u_engine.units[0].u_butterfly.inverse$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     ...      (26 nand2_1 and o21ai_1 pairs, 3 buf_8)
     6.648 ^ u_engine.units[1].u_butterfly.sum_first[30]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    -0.469   library setup time
    -0.185   slack (VIOLATED)

Not checked at this stage: hold with a built clock tree, routed parasitics and the fast corner.
