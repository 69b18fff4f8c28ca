Third full pass
===============

The flow gained a repair stage after detailed routing. The routed stage fills and extracts the detailed route, the ECO stage repairs that database on its extracted parasitics and routes the changed nets again, and the final stage extracts the result for sign-off. Four runs to GDS and two placement trials decided the changes below. The first run was made from a clean clone of b353bb6 with ``THREADS=7``, and the others reuse its synthesis, floorplan, power grid and placement, whose inputs are unchanged.

.. image:: third_pass.png

.. list-table::
   :header-rows: 1

   * - Figure
     - b353bb6
     - ECO, no slew cap
     - 23e487d
     - ab34e37
   * - Setup WNS after placement, ns
     - -0.193
     - same placement
     - same placement
     - same placement
   * - Setup WNS after the tree, ns
     - 0.006
     - 0.002
     - 0.002
     - same tree
   * - Setup WNS and TNS after global route and repair, ns
     - -1.551, -59.6
     - -1.369, -58.5
     - -0.749, -36.3
     - same route
   * - Setup WNS and TNS, routed, before the ECO, ns
     - -2.385, -72.2
     - -2.163, -71.7
     - -1.269, -38.5
     - same route
   * - Setup WNS and TNS after the ECO, ns
     - no ECO
     - -1.876, -36.8
     - -0.390, -1.6
     - -0.292, -0.9
   * - Sign-off setup WNS, ns (endpoints)
     - -2.420 (142)
     - -1.913 (50)
     - -0.396 (28)
     - -0.297 (14)
   * - Sign-off hold WNS, ns
     - -0.039 (fast), -0.021 (slow)
     - pass
     - pass
     - -0.0002 (fast, one SRAM input)
   * - Sign-off electrical misses
     - 54 slews (4.42 ns), 10 loads
     - 45 slews (4.26 ns), 3 loads
     - 1 slew (0.596 ns at an SRAM input)
     - pass
   * - Sign-off clock slew at typical
     - 421 ps on 7 pins
     - pass
     - pass
     - pass
   * - Standard cells without fill
     - 62,261
     - 62,080
     - 62,363
     - 62,464

The second column is the flow of 23e487d without its slew limit of 1.0 ns at global route and in the ECO (whose repair went to 60% of the Liberty limit instead), run from the working tree before that commit. The last column reuses the routed stage of the 23e487d run, whose inputs are unchanged, and runs the ECO, the final stage, GDS and sign-off again.

The sign-off run of ab34e37 was made by ``make signoff SIGNOFF_ARGS=--record`` in a clone at d5e9919, whose flow is that of ab34e37 and whose pending list names only slack, on the database of the ab34e37 stages. A first run on the same database was stopped after its slack, electrical and clock checks had shown that the electrical and clock rows of the old pending list no longer applied. The recorded run ended as SIGNOFF OPEN: 27 checks passed, slack is open, and ``runs/signoff.csv`` holds its figures. DRC passed in 1,658 s with 862 KLayout rules, and LVS in 549 s. The own checks passed: four-state simulation (0 unknown of 8,783 samples), scan shift over 8 chains and 7,183 flops, utilization 56.0%, hold buffer share 0.20%, pins and layers, the cell check of the final netlist and GDS (170,073 approved cells, 0 not approved) and the floorplan check.

Cause
-----

The clean rerun of b353bb6 came out 1.3 ns worse than the second pass on the same flow, since the crossbar change of 3b87f20 gave another netlist and placement. Its worst paths all run from the butterfly products of ``u_engine.units[1]`` north of ``u_bank2`` to ``u_engine.difference_word`` in the channel south of it. Metal5 is the only signal layer above a bank and runs east to west, so such a net goes around the west end of the macro. The placer counts its length straight across. In the placed database about 96,000 of the engine's 281,000 um2 lie north of the second bank row (60,000 of them north of ``u_bank2``), counted over the engine's flops and the logic of their inputs. Lines of the worst path after global route and repair at b353bb6:

::

     2   45.022    0.052    0.184    5.708 v rebuffer37222/X (sg13g2_buf_8)
     1  115.298    2.233    1.743    7.451 ^ _164284_/Y (sg13g2_nor3_1)
     2   26.491    0.156    0.654    8.105 ^ wire31153/X (sg13g2_buf_2)
                                    -1.551   slack (VIOLATED)

The ``nor3_1`` at (288, 563) drives a buffer at (299, 355) across ``u_bank2``. Its 2.2 ns slew is inside the Liberty limit of 2.5 ns, so repair at global route left it, since the SDC read there gives back that limit while placement repairs to 1.0 ns. The detailed route then took the same net to 136 fF and 2.6 ns. The ECO could not see such nets either: the resizer plans its buffers on placement estimates, which take the detour as a straight wire, and 45 slews over the limit stayed after it, up to 4.26 ns at ``_156100_/B``, driven by an ``a21oi_1`` with 332 fF.

Fixes
-----

Global route repair now caps slews at 1.0 ns as placement does. The same ``nor3_1`` then drives 59 fF at 1.17 ns behind a new ``buf_8``, and the worst path moved from -1.369 to -0.749 ns. The ECO now buffers every driver whose loads see over 1.0 ns on the extracted parasitics before any repair, which took the routed database of the second column from -1.876 to -0.550 ns in a trial at 0609e35, with no slew miss left by the flow's report. It also puts two ``buf_1`` cells between each reset port and its synchronizer's reset pins, which cleared the removal miss of shift mode (-0.008 ns at the second pass), and it buffers SRAM inputs from 0.45 ns of slew, because sign-off read 0.596 ns on a pin that the flow's extraction put under 0.5 ns. The tree stage names its split buffers apart from their nets, so that the final stage renamed no net in the 23e487d run.

The remaining setup miss of 23e487d is the same crossing, now 0.40 ns, with 0.30 ns of clock skew against it (launch at 2.308 ns, capture at 2.006 ns):

::

     2  332.608    0.176    0.215    5.374 v rebuffer37238/X (sg13g2_buf_8)
     1   60.346    0.568    0.484    8.911 v _164414_/Y (sg13g2_nand2_1)
                                    -0.390   slack (VIOLATED)

With the long routes buffered in the ECO (149 nets at ab34e37), the same path came to -0.297 ns at sign-off, and 14 endpoints miss by 1.145 ns in all, all of them butterfly products of ``u_engine.units[1]`` or the difference words that they feed, apart from one crossbar address at -0.071 ns by the flow's report. One hold miss of 0.2 ps remains at ``B_DIN[26]`` of ``u_bank1`` at the fast corner, where the flow's extraction gives +0.022 ns.

Engine fence
------------

Two placement trials kept the engine in the channel during global placement. The engine's flops and the logic of their inputs and of the banks' inputs (18,595 cells, 266,000 um2) were put in an exclusive region over the channel and released after global placement. On the channel of 235 um the placer stopped at 108% utilization of the region (GPL-0301), since its padding adds about 40% to the area. With the second bank row 360 um above the first, the engine stayed in the channel (278,000 of 281,000 um2) and placement ended at -0.097 ns. Global routing then overflowed (118, all between x = 600 and 800 um), where logic of other units placed in the south gap drew its nets through the channel. With the south gap blocked during global placement, the overflow rose to 3,415, over ``u_bank2``, on the nets of ``u_gate.entry_data``. Neither floorplan was adopted, so the channel stays at 235 um and the fence is not in the flow.

SRAM lead
---------

The tree sets the lead on estimates, and routing moved it. In the 23e487d run the lead at ``slow_1p08V_125C`` was 0.802 to 0.880 ns after the tree, 0.644 to 0.927 ns once routed and 0.731 to 0.834 ns after the ECO's tuning, with the clock slew at most 0.100 ns. At ab34e37 it was 0.725 to 0.829 ns at the slow corner and 0.308 to 0.368 ns at ``fast_1p32V_m40C``, with hold slack at the SRAM pins of at least 0.023 ns and 0.022 ns by the flow's extraction. The four banks lie below the planned 0.8 ns (0.725 to 0.763 ns). The tuning raises a lead only by removing delay cells, and the final netlist has none on the banks' leaves, so their branch itself must get faster.

Not done
--------

The lead of the banks, the crossing of ``u_bank2`` by butterfly logic, and a floorplan that keeps the engine in the channel without congestion stay open. A second ECO round on the ab34e37 database, run as a trial outside the flow, changed 27 cells and rerouted 67 nets. By the flow's extraction it took TNS from -0.901 to -0.384 ns and hold to +0.038 ns, cleared every setup miss but four, and left the worst path at -0.340 ns, 0.048 ns worse, since the rerouted nets of that path came out slower. It was not adopted and not signed off. The ECO's incremental global route gives no guide to the nets that the ECO creates before it starts (65 at ab34e37), so a full global route and another detailed route follow, and the ECO took 1,390 s in all. The hand-off views of ``make views`` were written on the 23e487d database only and were not compared with sign-off's timing. The flow's extraction scales the nominal rules by 1.11 and 0.89 for the slow and fast corners. Its slack came within 6 ps of sign-off's in the 23e487d run, and it has not been compared with sign-off's parasitics in any other way.
