Engine floorplan
================

In the first three passes the engine sat in a 235 um channel between two rows of banks. The placer spread it at the density of the rest of the core, so about 96,000 of its 281,000 um2 lay north of ``u_bank2`` and ``u_bank3``, and every worst path of the third pass crossed a bank row (run record "Third full pass"). Metal5 is the only signal layer over a macro and runs east to west, so such a net goes round the end of the bank, while placement counts it as straight. The floorplans below were judged at placement and at a global route of the placed database (``make place-groute``), each from the synthesis of b353bb6 with ``THREADS=7``.

.. image:: floorplan_square.png

Engine cells
------------

The engine's cells are found from the netlist, since synthesis flattens the design and keeps unit names only on registers. A flop or SRAM of ``u_engine`` is an engine cell. Logic is traced forward from every register output and backward from every register input, with clock, reset and scan pins left out. Logic that only engine outputs feed is the engine's, and so is logic that mixes engine and other outputs on the way to an engine input. Logic that only other units feed stays with them, so the load multiplexer of ``u_gate`` (its six batch entries of 128 bits) is not pulled into the engine, and the load bus crosses once, as a bus. This gives 16,864 cells and 252,000 um2 (356,000 um2 with the placer's padding). An earlier trial had taken the whole input cone of the engine's flops, which took that multiplexer with it and overflowed global routing with 3,415 on the nets of ``u_gate.entry_data``.

The cells are put in an exclusive region for global placement only and released before legalization, so that later buffers are placed freely. ``make check-engine-region`` measures the share of their area that lies in the region after placement and fails under 98%. Its bad case moves every fifth engine cell north of ``u_bank2``, and the check fails on it.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Engine area in its region
     - Placed setup WNS, TNS (ns)
     - Global route overflow
     - Setup WNS at global route, before repair (ns)
   * - Channel of 235 um, no region (b353bb6, as in the third pass)
     - about 66% south of the second bank row
     - -0.193, -0.317
     - 0
     - -2.168
   * - (a) Channel of 300 um, region from the south edge to the second bank row
     - 100%
     - -0.500, -1.251
     - 674 in 514 gcells
     - -9.164
   * - (a) Channel of 330 um, same region
     - 100%
     - -1.312, -7.141
     - 0
     - -1.535
   * - (b) Four banks round a square, region reaching the core corner (first try)
     - not measured, engine cells left the region
     - -1.916, -14.349
     - not run
     - not run
   * - (b) Four banks round a 760 um square, region between the halos
     - 100%
     - -0.001, -0.001
     - 0
     - -1.296

The widths of the channel floorplans are the core's 2,004 um. In them the engine lies in a strip as wide as the die, since the banks' data pins spread over their whole 703 um edges, and the butterfly units spread with it: the flops of ``units[1]`` spanned x = 656 to 1,997 um at 300 um, and the worst paths at both heights were multiplier paths of one unit with cells 300 um apart (a ``nand2_1`` driving 50 fF at the end of the 300 um path). The channel's horizontal layers were full (Metal3 at 90% and Metal2 at 88% of its gcells at 300 um). The 360 um channel of the third pass, with the older engine cell set, had an overflow of 118 from other units in the south gap.

.. image:: floorplan_channel_congestion.png

Candidate (b) turns ``u_bank1`` and ``u_bank3`` upright (R90 and MXR90, which the macro's SYMMETRY X Y R90 allows) and puts all four pin edges round one square. Their supply pins then run east to west, along the Metal5 straps, and the power grid joins them to the TopMetal1 straps that cross them instead (at least 16 vias on every supply pin, by the power grid stage's own count). A first try took the region's box out to the core's south-west corner. The placer then filled the small pockets beside ``u_bank1``, and legalization moved those cells out of the region, north of it, so that the worst path (-1.916 ns, from ``u_engine.u_sequencer.stage[2]``) ran from the region to cells at (121, 987) um and back. The region now lies between the halos of the four banks, 1 um inside them, and the pocket west of ``u_bank0`` and south of ``u_bank1`` is closed by a placement blockage. A square of 700 um was also set up. The placer gave it a target density of 0.91 against 0.61 for the rest, so it was stopped before the end of placement. At 760 um both sit near the same density (0.77 and 0.66 at placement). The row cuts and halos are given in the macro's own axes, so the upright banks first kept 20 um at their pin edges where the region and the halo check assumed 40, and 585 cells of other units stood in the two strips between. The region now starts at the 20 um halo (0b138b0).

The worst placed path of (b) is inside ``u_gate`` (``collect_index[1]`` to ``entry_data[2][40]``, -0.001 ns). The corner between ``u_bank2`` and ``u_bank3``, through which the load and unload buses leave the region, is the busiest area at global route (Metal2 at 84% and 107 of its 290 gcells over 90%), with no gcell over its capacity.

.. image:: floorplan_square_congestion.png

Candidate (c), a region for each butterfly unit beside its two banks, was not run. Each unit reads and writes all four banks through the crossbar, and (b) met both bars of the plan (no overflow, placed timing within 0.1 ns of met), so (b) went on to detailed routing.
