Runs
====

One row for each run that reached a stage. Timing is at ``slow_1p08V_125C`` for setup and ``fast_1p32V_m40C`` for hold, from the flow's own reports unless the row names a sign-off run. Hold at placement is read with ideal clocks. Area is the standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS, ns
     - TNS, ns
     - Hold WNS, ns
     - Overflow
     - DRC
     - Cells
     - Cell area, um2
     - Record
   * - synthesis, two units
     - 9228bae
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 50,541
     - 876,340
     - ``synthesis_size.rst``
   * - synthesis, three units
     - 9228bae
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 61,612
     - 1,009,924
     - ``synthesis_size.rst``
   * - first placement
     - 9228bae
     - placement
     - -1.115
     - -423.6
     - -0.632
     - 
     - 
     - 63,598
     - 977,062
     - ``first_placement.rst``
   * - placement, rebuffer chains
     - 4d794e1
     - placement
     - -1.359
     - -63.4
     - -0.637
     - 
     - 
     - 58,349
     - 909,717
     - ``first_placement.rst``
   * - placement, chains cut, reset trees
     - f2b244d
     - placement
     - -0.185
     - -0.793
     - -0.644
     - 
     - 
     - 57,110
     - 904,936
     - ``first_placement.rst``
   * - first full pass, clock tree
     - 3890324
     - clock tree
     - -0.093
     - 
     - 0.016
     - 
     - 
     - 
     - 
     - ``first_full_pass.rst``
   * - first full pass, global route
     - 3890324
     - global route
     - -1.214
     - -113.1
     - 0.030
     - 0
     - 
     - 
     - 
     - ``first_full_pass.rst``
   * - first full pass, sign-off
     - 3890324
     - GDS, signoff run
     - -3.061
     - -246.1
     - -0.059
     - 0
     - 0
     - 62,564
     - 971,136
     - ``first_full_pass.rst``
   * - second pass, first outline
     - f972cb8
     - GDS
     - -2.752
     - -51.9
     - -0.052
     - 0
     - 0
     - 62,595
     - 972,411
     - ``second_pass.rst``
   * - second pass, routed-area outline, global route
     - bd3b558
     - global route
     - -0.634
     - -28.3
     - 0.005
     - 0
     - 
     - 
     - 
     - ``second_pass.rst``
   * - second pass, routed-area outline, sign-off
     - bd3b558
     - GDS, signoff run
     - -1.105
     - -30.1
     - -0.029
     - 0
     - 0
     - 62,447
     - 965,341
     - ``second_pass.rst``
