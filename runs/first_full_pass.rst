First full pass
===============

The placed database of commit f2b244d (RTL eac66db) was taken through the clock tree, routing, fill, extraction and GDS with the back-end scripts of commit 3890324, and the complete sign-off run was made on it with ``--record``. Detailed routing was started although setup missed by 1.214 ns at global route (``ROUTE_SETUP_LIMIT=-5``), so that every check would run once. The run reached GDS with no router violation and passed DRC and LVS, and failed on timing and electrical limits.

.. image:: first_full_pass.png

Clock tree
----------

The SRAM clock pins hang on an early branch whose leaves are delayed until the macros lead the register clock by 0.80 to 0.90 ns at the slow corner. Each corner was reported in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slow_1p08V_125C``
     - ``fast_1p32V_m40C``
   * - Registers' mean clock arrival
     - 2.321 ns
     - 1.077 ns
   * - SRAM lead over 14 clock pins
     - 0.799 to 0.830 ns, mean 0.814 ns
     - 0.231 to 0.358 ns, mean 0.285 ns
   * - Clock slew at the SRAM pins, at most
     - 0.107 ns
     - 0.056 ns
   * - Worst hold slack at an SRAM pin
     - 0.019 ns (``u_estimate`` ``B_DIN[29]``)
     - 0.016 ns (``u_engine.u_bank2`` ``B_DIN[18]``)
   * - Setup and hold WNS after the tree
     - -0.093 ns, hold +0.019 ns
     - hold +0.016 ns

``u_engine.u_bank1`` leads by 0.799 ns, 1 ps under the planned band. The tree stage added 679 hold buffers.

Routing
-------

Global routing had no overflow. The heat map of the gap between ``u_bank2`` and ``u_bank3`` and of the engine channel is below, as usage over raw capacity with blocked tracks included.

.. list-table::
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Cell density
   * - Gap ``u_bank2`` to ``u_bank3`` (74 by 18 gcells)
     - 78%, 134 gcells over 90%
     - 61%
     - 50%, 174 gcells over 90%
     - 36%
     - 1.7%
   * - Engine channel (281 by 32 gcells)
     - 85%, 3,379 gcells over 90%
     - 84%, 3,028 gcells over 90%
     - 36%
     - 65%, 822 gcells over 90%
     - 47.0%

.. image:: first_full_pass_congestion.png

Detailed routing took 40 minutes on six threads (the whole route stage) and ended with 0 violations after antenna repair. The final database holds 62,564 standard cells without fill (971,136 um2).

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1708 s
   PASS  lvs          11 of 11 items passed, 525 s
   PASS  routing      6 of 6 items passed, 314 s
   FAIL  slack        33 of 42 items passed
     fail setup/func/slow_1p08V_125C: -3.061 ns, u_engine.operation_fields[1][246]$_DFF_P_/Q
          to u_engine.bank_write_data[32]$_DFF_P_/D; 352 of 14642 endpoints miss, by 246.1 ns in all
     fail hold/func/fast_1p32V_m40C: -0.058695 ns; 44 of 14548 endpoints miss (-0.086 ns at slow)
   FAIL  electrical   9 of 19 items passed
     fail slew/func/slow_1p08V_125C: 40 pins over; worst _120198_/B2 3.357 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_engine.u_bank2.u_macro/A_DOUT[15] 113 fF (at most 64)
   FAIL  clocks       14 of 16 items passed
     fail slew/func/typ_1p20V_25C: 289.65 ps (at most 150), u_engine.u_bank2.a_read_pending$_DFF_P_/CLK; 8 of 7165 pins over
   SIGNOFF FAIL channel_tracker (not signed off): 23 passed; failed: structure, crossings, slack, clocks, electrical

The structure and crossings failures were missing entries in the sign-off configuration (unused APB bits and the crossing schemes). With those entries (commit 1647bad) both checks pass on this database. The other misses stand in ``signoff/pending``.

Cause
-----

The worst setup paths all end at the engine's bank write registers. In one cycle the write steering decodes the operation flags, computes the bank of each write location, broadcasts the select across the 2 mm engine channel with the banks at its ends, and carries the data to the far bank's register. After routing, the path has an ``inv_8`` driving 347 fF and a ``nand2_1`` driving 269 fF, and no repair runs after detailed routing, which also leaves the 3.36 ns slews. The SRAM output pins over 64 fF drive long wires to the read registers in the congested channel.

The RTL was changed in commit f972cb8 to register the write steering one cycle ahead, and the butterfly's carry-in was taken out of its first stage. The post-route repair belongs to the ECO stage.

Not run in this pass: the ECO stage and the hand-off views.
