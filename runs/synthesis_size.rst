Synthesis size at two and three butterfly units
===============================================

The first synthesis of the whole RTL was counted at both accepted sizes of ``BUTTERFLY_UNITS``, with the project's own synthesis script (``flow/synth.tcl``) on the approved library, commit 9228bae. ABC's area script maps for delay and leaves about one buffer for every logic cell on this kit, and the floorplan stage removes those buffers, so the count without buffers is the one that placement starts from.

.. list-table::
   :header-rows: 1

   * - ``BUTTERFLY_UNITS``
     - Cells, with ABC buffers
     - Cells, without buffers
     - Flip-flops
     - SRAMs (256x32, 256x16)
     - Cell area without buffers, um2
   * - 2
     - 104,464
     - 50,541
     - 7,668
     - 6, 1
     - 876,340
   * - 3
     - 126,927
     - 61,612
     - 8,351
     - 8, 1
     - 1,009,924

Both counts exceed the estimate of 31,000 cells in the statement of work by far. At three units the netlist is already at the specification's ceiling of 62,000 cells before the clock tree, timing repair and hold buffers, which add 15 to 20% on this kit. Two units reach the sustained throughput with margin (876 cycles for four contexts against 1,120, bench run ``test=workload`` at commit 9228bae), so the block stays at two units.

At two units the count is still 63% above the estimate. The registers (7,668 flops, a third of the area) and the wide datapaths of the demapper, the gate and the update unit are the largest groups. The estimate in the specification is replaced by these counts, and the units are being reduced where the plan's function needs fewer registers.
