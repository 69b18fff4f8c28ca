Second full pass
================

The RTL of commit f972cb8 (the engine's write steering registered a cycle ahead, the butterfly's carry-in out of its first stage) was taken to GDS twice: once on the first outline, and once from a clean checkout by ``make signoff`` on the outline sized from the routed area (commits 9e23275 and bd3b558). Both routed with 0 router violations.

.. image:: second_pass.png

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (3890324)
     - f972cb8, first outline
     - bd3b558, routed-area outline
   * - Core, um
     - 2,027.52 x 1,447.74
     - 2,027.52 x 1,447.74
     - 2,004.00 x 1,432.62
   * - Setup WNS after placement, ns
     - -0.185
     - -0.257
     - -0.142
   * - Setup WNS after the tree, ns
     - -0.093
     - -0.078
     - -0.103
   * - SRAM lead at slow, ns
     - 0.799 to 0.830
     - 0.795 to 0.827
     - 0.826 to 0.881
   * - Setup WNS and TNS after global route and repair, ns
     - -1.214, -113.1
     - -0.722, -70.2
     - -0.634, -28.3
   * - Setup WNS, routed, ns
     - -3.061 (signoff)
     - -2.752 (flow, all corners in one session)
     - -1.105 (signoff)
   * - Hold WNS, routed, ns
     - -0.086 (signoff)
     - -0.052 (flow)
     - -0.029 (signoff)
   * - Standard cells without fill
     - 62,564
     - 62,595
     - 62,447

The write path no longer appears among the worst. At global route the worst paths of the last run spread over the butterfly sum and products, ``u_bin_input.oldest`` to ``bin_tready`` and the slot counts, the demapper's decision boundaries and the gate's products, all between -0.48 and -0.63 ns. Each grows after detailed routing, because no repair runs there: the worst routed path of the f972cb8 run ends at a clock gate enable behind a ``nor3_1`` that drives 216 fF with a 4.1 ns slew.

The last run's sign-off passes DRC, LVS, routing, antennas, equivalence, the RTL comparison, crossings, structure, gate-level simulation and power, and misses on slack, electrical limits and five clock pins' slew at the typical corner, each listed in ``signoff/pending``. Its first attempt could not read the final netlist, because the tree stage's clock fanout split names a buffer and its output net alike. The finish stage now renames such nets (six in this run).

The sign-off run ended as SIGNOFF FAIL only because its ``record`` check compared the figures with those of the first pass (setup slack, areas, wire length and power moved by more than 2%). The figures of this run are now recorded in ``runs/signoff.csv``, so that the same database would end as SIGNOFF OPEN. DRC passed in 1,773 s and LVS in 629 s.

Of the own checks, scan shift (8 chains, 7,183 flops), utilization (55.7%), hold buffer share, pins, floorplan and the cell check of the final netlist and GDS passed. The four-state simulation failed: Icarus Verilog does not accept loop variables as indices into the two-dimensional port selects that commit f972cb8 put into the crossbar. Commit 3b87f20 makes them flat vectors with the same logic, and the four-state simulation then passes (0 unknown of 8,783 samples). That change was not taken through the layout again.

Next work: the ECO stage after detailed routing (repair of slews, loads and timing on the routed database), the tree stage's names at their source, and the paths above.
