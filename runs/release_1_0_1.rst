Release 1.0.1: two builds from an empty build
=============================================

Release 1.0 signed off on the machine that built it, but a rebuild of its commit on another machine parted in the detailed route and failed sign-off's ``rebuilt`` check on the Liberty models (run record "Repeatability of the build"). Release 1.0.1 keeps the design, its RTL, floorplan and targets, and changes the flow and the delivery:

- a29e243: the Liberty models leave the ``rebuilt`` comparison and the repository. They are written by ``make views`` from the build that is released and delivered with their SHA-256, like the GDS; the abstract, which carries no timing, stays committed and compared.
- f3cca58, 11a5098: the route stage leaves the database and SHA-256 of each detailed-route and antenna step in ``build/route/steps/``, and can start its detailed route from a saved global-route database, so that a rebuild elsewhere can be set against these sums step by step.
- ffa1c77 to a4b5bd2: each ECO round writes its worst endpoints after the repair, on its own estimates, and the corner reports write theirs on each extraction, with the launch and capture clock arrivals; ``flow/reroute_cost.py`` sets the two against each other (``reroute_cost.txt`` of each extraction stage).
- 98e5b9b: the endpoint lists read every clock arrival from one timing search; with one search a pin, the clock tree stage's list took 26 minutes a corner.
- 5ff32ac: the second ECO round aims setup at 0.14 ns and hold at 0.10 ns, and its hold repair leaves 0.06 ns of setup (below).
- f4f43a4: every OpenROAD and Yosys step runs from a fixed path with a fixed environment (``flow/tool_env.sh``), and the approved library names its views relative to the tree. This is the cause that the run record "Repeatability of the build" found for builds that part: OpenROAD orders some objects by their addresses, so its results follow the layout of its memory, which follows the checkout's path and the environment.
- cab9920, then cd73d53: an ECO round split the nets of drive-1 gates on near-critical paths; it made the second round's reroute cost worse and was taken out again (below).

What the reroute costs an ECO round
-----------------------------------

Each ECO round repairs on the extracted parasitics of the stage before it, but estimates the nets that it changes from placement, and its reroute then moves them. The endpoint lists of build A of the run record "Repeatability of the build" (the release 1.0 flow, whose final database is release 1.0's byte for byte) were read with ``flow/endpoint_slacks.tcl`` on each round's database after its repair and on the extraction after its reroute, and set against each other with ``flow/reroute_cost.py``:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS, estimate after the repair
     - Setup WNS, extracted after the reroute
     - Hold WNS at fast, estimate
     - Hold WNS at fast, extracted
   * - First, margin 0
     - +0.003
     - -0.053
     - +0.030
     - -0.003
   * - Second, setup margin 0.06, hold margin 0.08
     - +0.062
     - +0.010
     - +0.080
     - +0.051

The launch and capture clock arrivals of the worst endpoints did not change between the two extractions, so the loss is in the data paths. In the first round each endpoint of the ``u_scheduler.job_slot_length`` and ``job_slot_weight`` group lost about 0.087 ns, in the second exactly 0.080 ns: the group shares its paths through the input stage, and the second round's changes on the worst of them were five pin swaps, whose nets the repair had estimated from placement, shorter than the routes that followed. The worst hold endpoint after the second round was ``B_DIN[28]`` of ``u_estimate`` (+0.051 ns), 0.029 ns below its estimate; the rebuild on the other machine ended at +0.031 ns.

The second round therefore aims setup at 0.06 + 0.08 = 0.14 ns and hold at 0.10 ns, and its hold repair still leaves 0.06 ns of setup (5ff32ac), so that both keep about 0.05 ns after the reroute.

The worst path of release 1.0
-----------------------------

The worst setup path of release 1.0, from ``u_bin_input.oldest[3]`` to ``u_scheduler.job_slot_length[20]`` (+0.010 ns), was read again on the final database of build A:

- The 0.211 ns of clock skew in the report is almost all on-chip variation. At the midpoint of the timing the launch clock arrives at 1.996 ns and the capture clock at 1.984 ns, 0.012 ns apart. The report's 2.093 ns and 1.881 ns come from the 5% late and early derates on about 2 ns of clock latency, and 0.119 ns of that comes back as reconvergence pessimism, so the derates cost the path about 0.09 ns net. A shorter tree or a later common branch point would reduce it; neither was tried, since the tree is the same for every path of the block and the release keeps the floorplan.
- The ``nand2_1`` ``_117617_`` at (263.04, 1145.34) drives net ``_032242_`` into two ``buf_4`` loads, one 15 um away and one 116 um away: 43 fF, 0.36 ns of delay and 0.41 ns of slew, unchanged since the route stage. The approved list has no drive-2 NAND, NOR or AOI, so sizing can't help. From cab9920 on, an ECO round moves the other loads of such a gate behind a ``buf_4`` beside it, where their own setup slack is over 0.3 ns: a gate of drive 1 on a path within 0.15 ns of the round's setup margin, with over 0.3 ns of output slew.

The drive-1 rule was run once, in the two builds below as first begun at f4f43a4, and taken out at cd73d53. The first round split 20 nets and ended at +0.002 ns setup and +0.030 ns hold on its estimates, and at -0.102 ns (TNS -1.090 ns) and +0.013 ns extracted: the ``job_slot`` group again lost 0.117 ns in its data path, and the rule could not touch ``_117617_``, whose other load leads to the same group. The second round split 33 nets, among them ``_125447_`` and ``_125454_`` on ``u_engine``'s write-data path, and ended at +0.089 ns and +0.100 ns on its estimates, but at -0.137 ns (TNS -0.146 ns) and +0.046 ns extracted: ``u_engine.bank_write_data[80]`` fell from +0.157 ns to -0.137 ns in its data path alone, where ``_125454_`` (``nand3_1``) drove 65.5 fF at 0.95 ns of slew and ``_126561_`` (``nand2_1``) 88.5 fF into the register, loads that the round had estimated from placement. A variant that also put every load of such a gate behind a ``buf_4`` where the other loads were critical too was run on the extracted first round of that build (60 nets split, +0.086 ns on its estimates, and +0.014 ns setup and +0.061 ns hold extracted, read in one session with both corners, where hold reads higher than sign-off's one-corner view). That is one sample, on a first round made with the plain rule, and there was no time left for two more builds with it, so it was not taken further; it is the first thing to try against the reroute cost. The worst path's drive-1 gate therefore stays as it was, and the margins of the second round are what this release changes against the reroute.

Two builds from an empty build
------------------------------

Two builds were begun empty side by side, with ``make signoff THREADS=7`` and 7 threads each, at f4f43a4; they took the ECO rounds on again at cd73d53, when the drive-1 rule came out, and every later stage with them. They differ in what a checkout on another machine differs in:

- build F: ``/var/cache/channel_tracker/F/tree``, the login environment, all 15 processors, ``SIGNOFF_ARGS=--record``;
- build F2: ``/var/cache/channel_tracker/release_1_0_1_second_build_at_a_longer_path/tree``, ``env -i`` with seven variables (one of them set for this build only), under ``taskset -c 0-7``.

SHA-256 of each stage's database (first 16 digits; the same in both builds unless two are given):

.. list-table::
   :header-rows: 1

   * - Stage
     - Builds F and F2
   * - Synthesis netlist
     - 6af7fdefe9fc9dd5
   * - Floorplan, power grid
     - a29364aea53fae07, 93384764a39fadf3
   * - Placement
     - 6efa106bc06f9905
   * - Clock tree
     - 1d7d92a7d8b80738
   * - Global route and repair (``groute.odb``)
     - 790b03bfaa525c2d (F), 2cf1621648b7fafe (F2)
   * - Detailed route; antenna repair; its reroute (``route.odb``)
     - 7245438a3119db36; 2181db6bf1660449; ef555496384e8068
   * - Routed, filled and extracted
     - 280a749c9c328f75
   * - First ECO round, its extraction
     - 066b8ba315972230, 7745e835949bee37
   * - Second ECO round, its extraction
     - 00575c67752a752e, 50a10917eb8aefb1
   * - Hold patch
     - 628f84e6746c4ec2
   * - Final database
     - 03c825b6f4eaa358
   * - Liberty models, slow, typical, fast
     - 9c47cd929071bbe5, 3d883865040e277e, 4a1b42b7dd81579d
   * - Abstract
     - 83d878332112b56b

As in the earlier pairs, the global-route databases differ in their bytes and everything after them is byte-identical; the GDS files differ only in the date they carry. The final databases are byte-identical, so every figure below holds for both builds; each build's own stage reports were compared with the other's and are the same, but for the placement stage's run time (423 s in F, 410 s in F2).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS at ``slow_1p08V_125C``, ns
     - Hold WNS at ``fast_1p32V_m40C``, ns
   * - Placement
     - -0.068, -0.165
     - 
   * - Clock tree
     - -0.058, -0.159
     - +0.022
   * - Global route, before and after repair
     - -1.637, -370.540; -0.499, -49.511
     - 
   * - Routed, extracted (route stage 2,467 s)
     - -0.365, -1.727
     - -0.113
   * - First ECO round: estimate after the repair; extracted (292 cells, 580 nets)
     - +0.004; -0.072, -0.445
     - +0.030; +0.011
   * - Second ECO round, margins 0.14 and 0.10 ns: estimate; extracted (539 cells, 1,126 nets)
     - +0.083; +0.010, 0
     - +0.100; +0.046
   * - Hold patch (no pin under 0.03 ns; one diode of a net in pieces removed) and final stage
     - +0.010, 0
     - +0.046

From the routed database on these are the figures of the rebuild on the other machine that parted from release 1.0 (routed -0.365 ns, -1.727 ns, hold -0.113 ns; first round -0.072 ns, -0.445 ns, hold +0.011 ns), so that rebuild most likely met the same memory layout as these two builds.

The second round's margins moved its worst setup endpoints: the ``job_slot`` group ends at +0.09 ns and more, and the new worst endpoint, ``u_demapper.saturated[5][5]`` (+0.010 ns), lost 0.175 ns in its data path in the reroute, against its +0.182 ns estimate; the largest loss of any endpoint was 0.366 ns. Hold at fast ended at +0.046 ns, 0.054 ns under its estimate, at ``register_config[85]``. The reroute cost thus varies from path to path, and a margin covers it only where it is smaller than the margin; estimating the changed nets from their routes instead of from placement would go at its cause, but the global routes stop at GRT-0703 on a routed database (the ECO script's comments).

The final stage reads +0.010 ns setup and +0.046 ns hold at fast; SRAM lead at slow 0.452 to 0.732 ns, clock slew at most 0.095 ns; 64,472 standard cells, 993,792 um2, without fill.

Sign-off
--------

- Recorded run of build F at 3da23cb, which adds only the abstract of these builds to cd73d53 (``make signoff THREADS=7 SIGNOFF_ARGS=--record``): SIGNOFF PASS, 30 checks passed (frozen, levels and faults not applicable; record written, not compared), with the kit's extra DRC rules (862 rules, 0 violations, 1,256 s), and the own checks passed (scan chains of 993 to 235 flops, utilization 56.7%, the engine region, views against flat timing within 2.0 ps). Setup +0.0097 ns at ``slow_1p08V_125C`` from ``u_demapper.shift_6[1]`` to ``u_demapper.saturated[5][5]``; hold +0.046 ns at ``fast_1p32V_m40C`` from ``apb_pwdata[22]`` to ``register_config[85]``, in both modes; 102.19 mW at ``typ_1p20V_25C``; static IR drop 0.13%; mutants 28 of 30 and 19 of 20; coverage 99.6% of lines and 99.2% of branches. Its figures are ``runs/signoff.csv``, committed as a75ec9b.
- Release run of build F at a75ec9b (``make signoff THREADS=7 SIGNOFF_ARGS=--release``): SIGNOFF PASS with the release bars, 31 checks passed (frozen, levels and faults not applicable; record compared with ``runs/signoff.csv``, 17 of 17 within bounds), its DRC the 590 main rules (650 s, 0 violations), since a release of over 10,000 cells leaves the kit's extra rules out, which the recorded run ran; the same setup, hold and power as the recorded run; the own checks passed.
- Run of build F2 at a75ec9b (``make signoff THREADS=7``, its record compared with build F's): SIGNOFF PASS, 31 checks passed (frozen, levels and faults not applicable; record 17 of 17 within bounds), with the kit's extra DRC rules (862 rules, 0 violations, 1,786 s), the same setup (+0.0097 ns), hold (+0.046 ns), power (102.19 mW) and IR drop (0.13%) as build F, and the own checks passed.

An earlier run of each build, on the databases of the drive-1 rule, was stopped: their second ECO round had ended at -0.137 ns.
