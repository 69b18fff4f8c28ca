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
   * - third pass, b353bb6 rerun
     - b353bb6
     - GDS, signoff run
     - -2.420
     - -76.3
     - -0.039
     - 0
     - 0
     - 62,261
     - 967,177
     - ``third_pass.rst``
   * - third pass, ECO without the global-route slew cap
     - working tree before 23e487d
     - GDS, signoff run
     - -1.913
     - -38.1
     - 0.018
     - 0
     - 0
     - 62,080
     - 967,026
     - ``third_pass.rst``
   * - third pass, global-route slew cap, global route
     - 23e487d
     - global route
     - -0.749
     - -36.3
     - -0.029
     - 0
     - 
     - 
     - 
     - ``third_pass.rst``
   * - third pass, global-route slew cap
     - 23e487d
     - GDS, signoff run
     - -0.396
     - -2.2
     - 0.020
     - 0
     - 0
     - 62,363
     - 971,007
     - ``third_pass.rst``
   * - engine fence, 360 um channel
     - 23e487d and a trial patch
     - global route
     - 
     - 
     - 
     - 118
     - 
     - 
     - 
     - ``third_pass.rst``
   * - engine fence, south gap blocked
     - 23e487d and a trial patch
     - global route
     - 
     - 
     - 
     - 3,415
     - 
     - 
     - 
     - ``third_pass.rst``
   * - third pass, ECO long-route buffers
     - ab34e37
     - GDS, signoff run
     - -0.297
     - -1.1
     - -0.0002
     - 0
     - 0
     - 62,464
     - 973,518
     - ``third_pass.rst``
   * - floorplan (a), channel 300 um, engine region
     - 86dd29e and a trial change
     - global route of the placed database
     - -0.500
     - -1.251
     - 
     - 674
     - 
     - 
     - 
     - ``floorplan.rst``
   * - floorplan (a), channel 330 um, engine region
     - 86dd29e and a trial change
     - global route of the placed database
     - -1.312
     - -7.141
     - 
     - 0
     - 
     - 
     - 
     - ``floorplan.rst``
   * - floorplan (b), square region, first try
     - 86dd29e and a trial change
     - placement
     - -1.916
     - -14.349
     - 
     - 
     - 
     - 57,949
     - 915,035
     - ``floorplan.rst``
   * - floorplan (b), 760 um square
     - a91c190
     - global route of the placed database
     - -0.001
     - -0.001
     - 
     - 0
     - 
     - 57,753
     - 911,700
     - ``floorplan.rst``
   * - square floorplan, obstruction-aware tree
     - d16491a and f5cb4bc
     - signoff run
     - -0.066
     - -0.277
     - 0.022
     - 0
     - pass
     - 65,715
     - 1,001,471
     - ``clock_tree.rst``, ``extraction.rst``
   * - square floorplan, halos of the upright banks
     - 0b138b0
     - detailed route, stopped at two spacing violations at the clk pin
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - ``floorplan.rst``
   * - fourth pass, from an empty build
     - 1af7b22
     - signoff run
     - -0.075
     - -0.17
     - -0.054
     - 0
     - pass
     - 64,124
     - 988,478
     - ``fourth_pass.rst``
   * - fourth pass, second ECO round
     - 5387e47
     - signoff run
     - 0.030
     - 0
     - -0.0042
     - 0
     - pass
     - 64,438
     - 990,864
     - ``fourth_pass.rst``
   * - third ECO round, both corners
     - f4caa34
     - final stage
     - 0.013
     - 0
     - -0.009
     - 
     - 
     - 
     - 
     - ``fourth_pass.rst``
   * - third ECO round, fast corner alone
     - e26b6a0
     - final stage
     - 0.029
     - 0
     - -0.012
     - 
     - 
     - 
     - 
     - ``fourth_pass.rst``
   * - fourth pass, hold patch
     - dccc59a
     - signoff run
     - 0.029
     - 0
     - 0.028
     - 0
     - pass
     - 64,440
     - 990,878
     - ``fourth_pass.rst``
   * - closing run, from an empty build
     - 51d18a5
     - second ECO round, extracted
     - -0.001
     - -0.001
     - 0.020
     - 0
     - 
     - 64,430
     - 990,847
     - ``closing_run.rst``
   * - release run
     - 2b34009 (stages of 1883c9d)
     - signoff run, release
     - 0.061
     - 0
     - 0.010
     - 0
     - pass
     - 64,432
     - 990,873
     - ``closing_run.rst``
   * - recorded run, from an empty build
     - 1883c9d (sign-off at 2b34009)
     - signoff run
     - 0.061
     - 0
     - 0.010
     - 0
     - pass
     - 64,432
     - 990,873
     - ``closing_run.rst``
   * - release closure, from an empty build
     - 0402844
     - second ECO round, extracted
     - -0.000
     - -0.000
     - 0.051
     - 0
     - 
     - 64,343
     - 992,617
     - ``release_run.rst``
   * - release closure, second round at 0.06 ns
     - e1f8d29 (stages of 0402844 before it)
     - final stage
     - 0.010
     - 0
     - 0.051
     - 0
     - 
     - 64,344
     - 992,635
     - ``release_run.rst``
   * - recorded run, from an empty build
     - 9f348c4 (stages of 0402844, e1f8d29 and 7769c12)
     - signoff run
     - 0.010
     - 0
     - 0.051
     - 0
     - pass
     - 64,343
     - 992,629
     - ``release_run.rst``
   * - release run
     - e89c61b (stages of 0402844, e1f8d29 and 7769c12)
     - signoff run, release
     - 0.010
     - 0
     - 0.051
     - 0
     - pass
     - 64,343
     - 992,629
     - ``release_run.rst``
   * - release 1.0.1 builds F and F2, with the drive-1 rule
     - f4f43a4
     - second ECO round, extracted
     - -0.137
     - -0.146
     - 0.046
     - 0
     - 
     - 64,539
     - 994,707
     - ``release_1_0_1.rst``
   * - release 1.0.1 builds F and F2
     - cd73d53 (stages before the ECO rounds of f4f43a4)
     - final stage
     - 0.010
     - 0
     - 0.046
     - 0
     - 
     - 64,472
     - 993,792
     - ``release_1_0_1.rst``
   * - recorded run, build F
     - 3da23cb (stages of f4f43a4 and cd73d53)
     - signoff run
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_0_1.rst``
   * - release run, build F
     - a75ec9b (stages of f4f43a4 and cd73d53)
     - signoff run, release
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_0_1.rst``
   * - run of build F2
     - a75ec9b (stages of f4f43a4 and cd73d53)
     - signoff run
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_0_1.rst``
   * - build G, ``make place`` then ``make signoff`` from empty
     - 27927e5
     - signoff run
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_1.rst``
   * - build G2, release 1.0.1 ``make signoff`` on build G's stages
     - 8cfa427
     - signoff run
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_1.rst``
   * - trial of release 1.1 on the weakest-LLR side, copy of build F's final database
     - 7f56baa with a first, uncommitted flow/eco1.tcl
     - extraction
     - -0.103
     - -0.103
     - 0.060
     - 0
     - not run
     - 64,472
     - 993,792
     - ``release_1_1.rst``
   * - build G2, release 1.1 ``make eco1-signoff``, release run
     - d8ec93a
     - signoff run
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_1.rst`` (record had no row yet)
   * - build G2, release 1.1 recorded run
     - d8ec93a
     - signoff run
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_1.rst``
   * - build G2, release 1.1 release run
     - f92ca70
     - signoff run
     - 0.010
     - 0
     - 0.046
     - 0
     - pass
     - 64,472
     - 993,792
     - ``release_1_1.rst``
   * - build H, release 1.2, ``make signoff`` from an empty build
     - 4ac9093
     - placement
     - -0.014
     - -0.027
     - 
     - 
     - 
     - 57,913
     - 913,110
     - ``release_1_2.rst``
   * - build H, release 1.2, clock tree
     - 4ac9093
     - clock tree
     - -0.017
     - -0.057
     - 0.016
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - build H, release 1.2, global route and repair
     - 4ac9093
     - global route, stopped at GRT-0116 after repair
     - -0.842
     - -227.4
     - -0.520
     - 0 before repair, 190 and 197 in two gcells after it
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - build H2, release 1.2, route stage without hold repair at global route
     - be23eb4
     - routed, extracted
     - -0.497
     - -22.345
     - -0.324
     - 0
     - 0
     - 63,352
     - 982,374
     - ``release_1_2.rst``
   * - build H2, first ECO round, extracted
     - be23eb4
     - ECO round 1
     - -0.417
     - -10.105
     - -0.020
     - 
     - 0
     - 64,344
     - 991,678
     - ``release_1_2.rst``
   * - build H2, second ECO round with launch skew, extracted
     - 15a341f
     - ECO round 2
     - 0.016
     - 0
     - 0.011
     - 
     - 0
     - 65,503
     - 1,000,631
     - ``release_1_2.rst``
   * - build H2, hold patch and final stage
     - 15a341f
     - final
     - 0.016
     - 0
     - 0.056
     - 
     - 0
     - 65,506
     - 1,000,652
     - ``release_1_2.rst``
   * - build H2, recorded sign-off run
     - 15a341f
     - signoff run, FAIL on ``electrical`` (fanout 9 at ``clkbuf_leaf_98_clk_regs``)
     - 0.016
     - 0
     - 0.056
     - 0
     - pass
     - 65,506
     - 1,000,652
     - ``release_1_2.rst``
   * - build H3, second ECO round with the fanout limit, extracted
     - 9637dcd
     - ECO round 2
     - 0.015
     - 0
     - 0.011
     - 
     - 0
     - 65,502
     - 1,000,625
     - ``release_1_2.rst``
   * - build H3, hold patch and final stage
     - 9637dcd
     - final
     - 0.015
     - 0
     - 0.055
     - 
     - 0
     - 65,505
     - 1,000,647
     - ``release_1_2.rst``
   * - build H3, recorded sign-off run
     - 9637dcd
     - signoff run
     - 0.015
     - 0
     - 0.055
     - 0
     - pass
     - 65,505
     - 1,000,647
     - ``release_1_2.rst``
   * - build R, release 1.2 from an empty build/, final stage
     - a9cb367
     - final
     - 0.015
     - 0
     - 0.055
     - 
     - 0
     - 65,505
     - 1,000,647
     - ``release_1_2.rst``
   * - build R, recorded sign-off run (``make signoff`` from an empty build/)
     - a9cb367
     - signoff run
     - 0.015
     - 0
     - 0.055
     - 0
     - pass
     - 65,505
     - 1,000,647
     - ``release_1_2.rst``
   * - build R2, release run (``make signoff SIGNOFF_ARGS=--release`` from an empty build/)
     - 8858a72
     - signoff run
     - 0.015
     - 0
     - 0.055
     - 0
     - pass
     - 65,505
     - 1,000,647
     - ``release_1_2.rst``
