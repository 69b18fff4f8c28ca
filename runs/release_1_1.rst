Release 1.1: strict threshold bound on the spare cells of 1.0.1
================================================================

Release 1.1 accepts a data bin only when its weakest used LLR magnitude is above the context's ``threshold``, where release 1.0.1 accepts it at the threshold as well (interface document, section "Registers"). The base layers of 1.0.1 are kept, so the change is made in metal on the spare cells of release 1.0.1's final database. The RTL of 1.1 is ``rtl/`` with ``eco/strict_threshold.patch`` applied, one operator in ``u_gate``'s ``accepted_1`` register:

.. code-block:: text

   1.0.1   accepted_1 <= !demapped_tag.training && weakest >= threshold;
   1.1     accepted_1 <= !demapped_tag.training && weakest >  threshold;

The compare in the netlist
--------------------------

Synthesis left no RTL name on the compare, so ``flow/eco1_nets.py`` finds its nets in the netlist of 1.0.1's final database by simulation. It runs the logic in front of ``u_gate.accepted_1`` on 4,096 random register values, checks that the register takes ``!training && weakest >= threshold`` in every pattern, and takes as a threshold bit or as the training flag the net whose values match that signal (or its inverse) at a gate other than a buffer inside that logic. The threshold is selected from ``u_bin_input.slot_config`` by ``demapped_tag``'s context and ``u_bin_input.oldest``, as in the RTL. On 1.0.1 it found:

.. list-table::
   :header-rows: 1

   * - Signal
     - Net
     - Polarity
     - Compare pins
   * - ``threshold[0]``
     - ``net30244``
     - true
     - ``_157556_/B``
   * - ``threshold[1]``
     - ``net30405``
     - inverted
     - ``_157521_/A2``, ``_157558_/A2``
   * - ``threshold[2]``
     - ``net30404``
     - inverted
     - ``_157519_/A``, ``_157598_/A2``
   * - ``threshold[3]``
     - ``net30242``
     - true
     - ``_157596_/A``, ``_157602_/A2``
   * - ``training``
     - ``net32026``
     - true
     - ``_157602_/B1``

Run on the netlist of 1.1 it must fail, since the register there no longer takes ``weakest >= threshold``; ``make check-eco1-nets-bad`` shows that it does.

Where the change joins
----------------------

In 1.0.1 the paths from the weakest-LLR tree into the compare set the register's slack, +0.230 ns at ``slow_1p08V_125C``, while the threshold pins had 2.005 to 2.451 ns and the training pin 4.131 ns. The first trial, on a copy of build F's final database (byte-identical to 1.0.1's), replaced the compare's lowest term, ``weakest[0] | !threshold[0]``, by ``weakest[0] & !threshold[0]`` from the nearest spare ``mux2_1``, 147 um from the compare. That puts a spare cell and 300 um of wire on the weakest-LLR path, and the extracted result missed setup by 0.103 ns at ``u_gate.accepted_1`` (``_114269_`` driving 113 fF, the spare mux 0.54 ns).

The change therefore leaves the weakest-LLR paths alone and joins on the threshold side. The compare of 1.0.1 gives ``weakest >= its threshold input``, so it is fed ``threshold + 1``, and a threshold of 15, where ``threshold + 1`` wraps to 0, rejects the bin through the training input of the compare's last stage:

.. code-block:: text

   bound[0]   = !t0                   carry1    = t1 & t0
   !bound[1]  = !t1 ^ t0              carry2    = carry1 & t2
   !bound[2]  = !t2 ^ carry1          full      = carry2 & t3
   bound[3]   = t3 ^ carry2           training' = training | full

The inverted bits are those that 1.0.1's compare reads inverted. Equivalence of the result with the synthesis of the patched RTL is sign-off's ``equiv`` (below).

Spare cells
-----------

``flow/eco1.tcl`` takes whole spare sets, each the free set nearest to the compare's threshold pins (their mean position, 1,355 um by 660 um) that has every cell type of its group free. The carry group takes the five cells of the first set, then the group of ``bound[3]`` and the training flag, then ``bound[2]``. The order follows the timing: the carry chain ends in ``bound[3]``, which had the least slack of the threshold pins (2.005 ns at ``_157596_/A``), and the first layout of the groups, with ``bound[3]`` in ``spare33``, carried ``carry2`` over 358 um and left that path at +0.141 ns, against +0.404 ns now.

.. list-table::
   :header-rows: 1

   * - Set (place of its inverter)
     - Cell
     - Function
     - Inputs
   * - ``spare34`` (1,262.4, 729.5)
     - ``inv_2``
     - ``bound[0]``
     - ``net30244``
   * -
     - ``nor2_1``
     - ``carry1``
     - ``net30405``, ``bound[0]``
   * -
     - ``nand2_1``, ``o21ai_1``
     - ``!bound[1]``
     - ``net30405``, ``bound[0]``
   * -
     - ``mux2_1``
     - ``carry2``
     - S ``net30404``, A0 ``carry1``, A1 on its tie
   * - ``spare42`` (1,433.3, 733.3)
     - ``nor2_1``, ``a21oi_1``
     - ``bound[3]``
     - ``net30242``, ``carry2``
   * -
     - ``nand2_1``
     - ``!full``
     - ``carry2``, ``net30242``
   * -
     - ``mux2_1``
     - ``training'``
     - S ``!full``, A0 ``spare42_high``, A1 ``net32026``
   * - ``spare33`` (1,266.2, 567.0)
     - ``nor2_1``, ``a21oi_1``
     - ``!bound[2]``
     - ``net30404``, ``carry1``

Eleven spare cells and the tie-high cell of ``spare42`` are used. The other cells of the three sets, their flops and the other 64 sets stay on their ties.

Nets and routing
----------------

.. image:: release_1_1_change.png

The picture (``make eco1-picture``) shows the nets of the change over the cells of its area, 1,195 to 1,462 um by 547 to 923 um, with every other wire hidden. The three sets sit at its left, right and lower left, the compare in its middle, and the threshold buffers at its top left.

``flow/eco1.tcl`` removes the wires of every net whose pins it changed, marks them for the incremental global route and routes them in detail, Metal2 to Metal5 as in 1.0.1. No cell is added, removed, moved or resized, fill included; the script compares every instance's master, place, orientation and status before and after and stops on a difference. A violation of the router or an antenna violation stops it too, since a diode would be a new cell.

The router's first runs rerouted more than the touched nets: 72 and 78 nets changed in the trials, against 23 touched, clock nets among them. Its checker holds a net with a non-default rule to that rule, while the routes of 1.0.1 keep the LEF's spacing, which the kit's deck checks: on 1.0.1's final database as it stands, the router finds 196 spacing errors, almost all on the 54 clock nets that carry ``CTS_NDR_1``, and repairs them by rerouting. The rules are therefore taken off for the route, and since the router then writes those nets back as taper segments, their wires are saved before it and put back after it, once their shapes are seen to be the same (8cfa427). With that, 24 nets changed: the 23 of the change and ``net29522``, a net of 1.0.1 beside ``spare34`` that the router moved while it cleared its last spacing errors.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - 1.0.1 (um)
     - 1.1 (um)
   * - ``spare34_low0``
     - 2
     - -
     - 31.6
   * - ``net30244``
     - 2
     - 369.2
     - 213.8
   * - ``u_gate.eco1_bound0``
     - 5
     - new
     - 161.2
   * - ``net30405``
     - 4
     - 346.5
     - 204.8
   * - ``u_gate.eco1_carry1``
     - 4
     - new
     - 185.2
   * - ``u_gate.eco1_xnor1_nand``
     - 2
     - new
     - 11.5
   * - ``spare34_low1``
     - 6
     - -
     - 31.9
   * - ``u_gate.eco1_bound1_n``
     - 3
     - new
     - 147.7
   * - ``net30404``
     - 4
     - 349.4
     - 370.6
   * - ``u_gate.eco1_carry2``
     - 4
     - new
     - 180.4
   * - ``spare42_low0``
     - 2
     - -
     - 50.0
   * - ``net30242``
     - 4
     - 209.7
     - 230.3
   * - ``u_gate.eco1_xor3_nor``
     - 2
     - new
     - 10.0
   * - ``spare42_low1``
     - 6
     - -
     - 30.0
   * - ``u_gate.eco1_bound3``
     - 3
     - new
     - 169.7
   * - ``u_gate.eco1_full_n``
     - 2
     - new
     - 7.2
   * - ``spare42_high``
     - 3
     - -
     - 26.3
   * - ``net32026``
     - 8
     - 165.8
     - 259.7
   * - ``u_gate.eco1_training``
     - 2
     - new
     - 163.3
   * - ``spare33_low0``
     - 7
     - -
     - 38.4
   * - ``u_gate.eco1_xor2_nor``
     - 2
     - new
     - 6.6
   * - ``spare33_low1``
     - 6
     - -
     - 28.2
   * - ``u_gate.eco1_bound2_n``
     - 3
     - new
     - 194.2

The tie nets (``spareN_lowK``, ``spare42_high``) lost or gained pins; their 1.0.1 lengths are not listed by the stage.

Slack of the new and rerouted paths
-----------------------------------

Slack at every input pin of the changed nets, from ``flow/eco1_paths.tcl`` on 1.0.1's and 1.1's final databases with their own extraction, each corner in a session of its own (setup at ``slow_1p08V_125C``, hold at ``fast_1p32V_m40C``, in ns). A pin that was on a tie in 1.0.1 has no 1.0.1 figure.

.. list-table::
   :header-rows: 1

   * - Pin
     - Net in 1.1
     - Setup 1.0.1
     - Setup 1.1
     - Hold 1.0.1
     - Hold 1.1
   * - ``u_gate.accepted_1$_DFF_P_/D``
     - ``_071033_``
     - +0.230
     - +0.198
     - +0.588
     - +0.627
   * - ``_157596_/A``
     - ``u_gate.eco1_bound3``
     - +2.005
     - +0.404
     - +0.662
     - +0.835
   * - ``spare34_sg13g2_nor2_1/A``
     - ``net30405``
     - -
     - +0.404
     - -
     - +0.829
   * - ``spare34_sg13g2_mux2_1/A0``
     - ``u_gate.eco1_carry1``
     - -
     - +0.404
     - -
     - +0.949
   * - ``spare42_sg13g2_nor2_1/B``
     - ``u_gate.eco1_carry2``
     - -
     - +0.404
     - -
     - +0.862
   * - ``spare42_sg13g2_a21oi_1/B1``
     - ``u_gate.eco1_xor3_nor``
     - -
     - +0.404
     - -
     - +0.791
   * - ``spare42_sg13g2_a21oi_1/A2``
     - ``u_gate.eco1_carry2``
     - -
     - +0.515
     - -
     - +0.885
   * - ``_157602_/A2``
     - ``u_gate.eco1_bound3``
     - +2.162
     - +0.556
     - +0.642
     - +0.791
   * - ``spare34_sg13g2_inv_2/A``
     - ``net30244``
     - -
     - +0.611
     - -
     - +0.627
   * - ``spare34_sg13g2_nor2_1/B``
     - ``u_gate.eco1_bound0``
     - -
     - +0.611
     - -
     - +0.821
   * - ``_157519_/A``
     - ``u_gate.eco1_bound2_n``
     - +2.199
     - +0.634
     - +0.663
     - +0.795
   * - ``spare33_sg13g2_nor2_1/B``
     - ``u_gate.eco1_carry1``
     - -
     - +0.634
     - -
     - +0.821
   * - ``spare33_sg13g2_a21oi_1/B1``
     - ``u_gate.eco1_xor2_nor``
     - -
     - +0.634
     - -
     - +0.741
   * - ``spare33_sg13g2_a21oi_1/A2``
     - ``u_gate.eco1_carry1``
     - -
     - +0.778
     - -
     - +0.897
   * - ``_157602_/B1``
     - ``u_gate.eco1_training``
     - +4.131
     - +0.795
     - +0.684
     - +0.756
   * - ``spare42_sg13g2_nand2_1/A``
     - ``u_gate.eco1_carry2``
     - -
     - +0.795
     - -
     - +0.832
   * - ``spare42_sg13g2_mux2_1/S``
     - ``u_gate.eco1_full_n``
     - -
     - +0.795
     - -
     - +0.756
   * - ``_157598_/A2``
     - ``u_gate.eco1_bound2_n``
     - +2.355
     - +0.839
     - +0.603
     - +0.741
   * - ``spare34_sg13g2_mux2_1/S``
     - ``net30404``
     - -
     - +1.092
     - -
     - +0.832
   * - ``spare42_sg13g2_nor2_1/A``
     - ``net30242``
     - -
     - +1.268
     - -
     - +0.791
   * - ``spare33_sg13g2_nor2_1/A``
     - ``net30404``
     - -
     - +1.375
     - -
     - +0.741
   * - ``spare33_sg13g2_a21oi_1/A1``
     - ``net30404``
     - -
     - +1.409
     - -
     - +0.768
   * - ``spare42_sg13g2_a21oi_1/A1``
     - ``net30242``
     - -
     - +1.439
     - -
     - +0.801
   * - ``_157558_/A2``
     - ``u_gate.eco1_bound1_n``
     - +2.158
     - +1.499
     - +0.651
     - +0.735
   * - ``spare34_sg13g2_o21ai_1/A1``
     - ``net30405``
     - -
     - +1.499
     - -
     - +0.760
   * - ``_157521_/A2``
     - ``u_gate.eco1_bound1_n``
     - +2.122
     - +1.529
     - +0.663
     - +0.752
   * - ``spare34_sg13g2_nand2_1/A``
     - ``net30405``
     - -
     - +1.661
     - -
     - +0.787
   * - ``spare34_sg13g2_o21ai_1/B1``
     - ``u_gate.eco1_xnor1_nand``
     - -
     - +1.661
     - -
     - +0.771
   * - ``spare42_sg13g2_nand2_1/B``
     - ``net30242``
     - -
     - +1.665
     - -
     - +0.756
   * - ``spare34_sg13g2_o21ai_1/A2``
     - ``u_gate.eco1_bound0``
     - -
     - +1.710
     - -
     - +0.735
   * - ``spare34_sg13g2_nand2_1/B``
     - ``u_gate.eco1_bound0``
     - -
     - +1.841
     - -
     - +0.771
   * - ``_157556_/B``
     - ``u_gate.eco1_bound0``
     - +2.451
     - +2.282
     - +0.588
     - +0.627
   * - ``fanout32025/A``
     - ``net32026``
     - +2.970
     - +2.846
     - +0.689
     - +0.720
   * - ``spare42_sg13g2_mux2_1/A1``
     - ``net32026``
     - -
     - +3.667
     - -
     - +0.833
   * - ``_119561_/A``
     - ``net32026``
     - +4.283
     - +4.152
     - +0.633
     - +0.660
   * - ``_119563_/A2``
     - ``net32026``
     - +4.373
     - +4.244
     - +0.626
     - +0.654
   * - ``_119502_/A1``
     - ``net32026``
     - +4.401
     - +4.277
     - +0.631
     - +0.661
   * - ``_119505_/A1``
     - ``net32026``
     - +4.459
     - +4.338
     - +0.611
     - +0.639
   * - ``_162300_/A``
     - ``net32026``
     - +4.527
     - +4.411
     - +0.587
     - +0.613

The worst new path runs from the threshold registers through the carry chain to ``bound[3]`` and the compare's pin ``_157596_/A``: +0.404 ns, where the threshold bit had +2.005 ns. Hold of every changed pin is +0.613 ns or more. The register's own slack went from +0.230 to +0.198 ns on its unchanged weakest-LLR path: the compare's gates ``_157521_``, ``_157600_`` and ``_157604_`` now also take the slower transitions of the spare-driven threshold inputs, and the timer carries the worst input transition to the output, which adds 7, 20 and 4 ps. The block's worst setup endpoint is still ``u_demapper.saturated[5][5]`` at +0.0097 ns.

Masks
-----

``make eco1-signoff`` compares the GDS of 1.0.1 and 1.1 layer by layer in KLayout (``flow/gds_layers.py compare``, shapes merged and flattened into the top cell; a changed shape is one without an exact match in the other file, counted both ways). Every base layer is unchanged, and the change needs new masks for these layers only:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes in 1.0.1
     - Shapes in 1.1
     - Changed
   * - 8/0 Metal1.drawing
     - 948069
     - 948069
     - 18
   * - 10/0 Metal2.drawing
     - 356641
     - 356676
     - 121
   * - 19/0 Via1.drawing
     - 842672
     - 842683
     - 31
   * - 29/0 Via2.drawing
     - 610266
     - 610321
     - 133
   * - 30/0 Metal3.drawing
     - 113050
     - 113086
     - 88
   * - 49/0 Via3.drawing
     - 339983
     - 339993
     - 44
   * - 50/0 Metal4.drawing
     - 21960
     - 21965
     - 21

Views
-----

``make eco1-views`` writes the views of 1.1 from its final database into ``build/eco1/views/``, as ``make views`` does for 1.0.1. The abstract equals 1.0.1's byte for byte, since pins, outline and the nets on the input pins are unchanged; it is committed as ``views/channel_tracker_eco1.lef`` and compared by the ``rebuilt`` check of the 1.1 configuration. The Liberty models differ from 1.0.1's by at most 2.6 ps (slow), 1.6 ps (typical) and 1.1 ps (fast) in any value, from the extraction around the change; they are delivered with their SHA-256 (README, "Release 1.1"). The own checks compare the models with flat timing of the 1.1 database (``check_views_timing``) and the abstract with its GDS, as for 1.0.1.

Builds and sign-off
-------------------

- Build G (``/var/cache/channel_tracker/G/tree``): ``make place THREADS=7``, then ``make signoff THREADS=7``, from an empty build/ at 27927e5, which gives every step the variables that ``make signoff`` gave before. Its placement (6efa106bc06f9905) and final database (03c825b6f4eaa358) are release 1.0.1's, and so are its Liberty models (SHA-256 as in the README). Sign-off: SIGNOFF PASS, 31 checks passed (frozen, levels and faults not applicable; record within bounds), setup +0.0097 ns, hold +0.046 ns, and the own checks passed.
- Build G2 (``/var/cache/channel_tracker/G2/tree``): a copy of build G's stages in a checkout of 8cfa427, later pulled to d8ec93a and f92ca70. ``make eco1-signoff`` rebuilt none of 1.0.1's stages, since their inputs' content had not changed (only the GDS of 1.0.1 was streamed again, with its date), checked the base layers of that GDS, and ran the change, its extraction, views, mask table and the synthesis of the patched RTL.
- Build G2, ``make signoff THREADS=7`` on release 1.0.1's configuration, begun at 8cfa427 (its own checks ran at d8ec93a, which changes only files of release 1.1): SIGNOFF PASS, 31 checks passed, record within bounds, gate-level simulation 24 of 24 with the testbench that carries the settings of 1.1, and the own checks passed. ``make signoff`` at the head therefore still gives release 1.0.1 and signs it off.
- The change itself was built twice, in build G2 and before it in a trial on a copy of build F's final database (byte-identical to build G's) at 6 threads: the two final databases of 1.1 are byte-identical (SHA-256 30db286d6cebcbd9...).

Sign-off of 1.1 (``signoff/channel_tracker_eco1.toml``, which includes the locked limits unchanged and adds the ``[frozen]`` table, the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at most 0, and the abstract under ``rebuilt``; its design description names the patched RTL and the bench of 1.1):

- Release run of build G2 at d8ec93a: 31 checks passed and ``record`` failed, since ``runs/signoff.csv`` had no row for ``channel_tracker_eco1``. ``frozen`` passed its 11 items (base layers, pins, pin order, outline, clock tree, and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged) with 0 cells added, removed, moved or resized and 24 nets rerouted; ``equiv`` and ``rtl`` passed against the synthesis of the patched RTL and the patched RTL itself; DRC (590 main rules, 700 s) and LVS passed; setup +0.0097 ns, hold +0.046 ns, 102.17 mW, IR drop 0.14%; the bench with the three new cases, gate-level simulation (24 of 24), mutants (28 of 30 and 19 of 20) and coverage (99.6% and 99.2%) passed. The own checks passed on 1.1: four-state simulation of the patched RTL, scan shift through the eight chains of the 1.1 netlist, utilization, hold buffers, pins, the approved cells of the netlists and GDS, the models against flat timing (within 2.0 ps) and the abstract against the GDS, and the search for the compare failed on the 1.1 netlist, as it must.
- Recorded run of build G2 at d8ec93a (``signoff run signoff/channel_tracker_eco1.toml --record``): SIGNOFF PASS, 31 checks passed (levels, faults and record not applicable), with the kit's extra DRC rules (1,660 s, 0 violations). Its figures are the rows of ``channel_tracker_eco1`` in ``runs/signoff.csv``, committed as f92ca70; the rows of 1.0.1 are unchanged.
- Release run of build G2 at f92ca70 (``make eco1-signoff ECO1_SIGNOFF_ARGS=--release``): SIGNOFF PASS, 32 checks passed (levels and faults not applicable), record 17 of 17 within bounds, goals 7 of 7, DRC the 590 main rules (671 s, 0 violations), since a release of over 10,000 cells leaves the kit's extra rules out; the figures of the runs above. Release 1.1 is commit f92ca70.

Verification of the change is in the test plan (section "Release 1.1"): the three new cases fail on the RTL of 1.0.1 and pass on that of 1.1.

Not done
--------

- The router's disagreement with 1.0.1's clock routes (196 spacing errors under ``CTS_NDR_1``) is worked round for this route, not resolved; the kit's deck passes those routes.
- ``net29522`` was moved by the router; its loads were not listed separately, and the block's worst paths are unchanged.
- The build was not repeated on another machine.
- ``make eco1-signoff`` was not run from an empty build/ in one go: build G made 1.0.1 from empty, and build G2 ran the 1.1 part on a copy of its stages, where make found every stage of 1.0.1 up to date by content.
