Repeatability of the build
==========================

Release 1.0 was signed off on the machine that built it. A clean rebuild of its own commit, 3364fe2, with ``make signoff THREADS=7`` on another machine of the same kind (15 processors, AMD EPYC, 47 GB) repeated every figure up to the global route and its repair, and parted in the route stage: the extracted routed database read -0.365 ns setup (TNS -1.727 ns) and -0.113 ns hold, against -0.283 ns (-1.482 ns) and -0.143 ns in the release record. Its two ECO rounds closed at +0.010 ns setup and +0.052 ns hold, and its sign-off ended SIGNOFF FAIL on one check, ``rebuilt``: the three Liberty models differed from the committed ones in 159 to 177 entries (the ``apb_penable`` setup arc at slow -0.852 against -0.810 ns, for example). Every other check passed, hold at fast at +0.031 ns. Those figures come from the report of that rebuild; its databases were not available here.

This record gives what was run on this machine (15 processors, AMD EPYC family 25 model 1, Linux 6.18, glibc 2.41, OpenROAD 26Q2) to find where and why builds part, and what followed from it.

Builds from an empty build
--------------------------

Two builds were begun empty at f3cca58 side by side, ``make views THREADS=7`` with ``ROUTE_SETUP_LIMIT=-0.8``: build A with all 15 processors visible, build B under ``taskset -c 0-7`` (8 processors), so that any work split by the visible processor count would part them. The tree moved to 83241ab before either reached the route stage; the route script then differed from 3364fe2's only in that it writes the database and SHA-256 of every step of the detailed route to ``build/route/steps/`` and can start its detailed route from a saved global-route database (``DETAILED_ROUTE_FROM``, for the comparisons below). Those writes do not change the route, as the hashes below show.

SHA-256 of each stage's database (first 16 digits):

.. list-table::
   :header-rows: 1

   * - Stage
     - Build A, 15 processors
     - Build B, 8 processors
   * - Synthesis netlist
     - 6af7fdefe9fc9dd5
     - 6af7fdefe9fc9dd5
   * - Floorplan
     - a29364aea53fae07
     - a29364aea53fae07
   * - Power grid
     - 93384764a39fadf3
     - 93384764a39fadf3
   * - Placement
     - c7d1293097795d65
     - c7d1293097795d65
   * - Clock tree
     - 34ce30c95f178d64
     - 34ce30c95f178d64
   * - Global route and repair (``groute.odb``)
     - 387f792d5c09a743
     - a43243e583d8c0cd
   * - Detailed route
     - 1526de646f9e572f
     - 1526de646f9e572f
   * - First antenna repair, its reroute
     - bf7387105250267e, 9d4a28b33ff19d5f
     - bf7387105250267e, 9d4a28b33ff19d5f
   * - Second antenna repair, its reroute (``route.odb``)
     - 759305c5ff73ca65, 2bdeee7344b2bfe6
     - 759305c5ff73ca65, 2bdeee7344b2bfe6
   * - Routed, filled and extracted
     - cb57019d8d9ea6b1
     - cb57019d8d9ea6b1
   * - First ECO round, its extraction
     - 9e4f7317d2dfe15b, 295e42f41bb28e0b
     - (build B was stopped here)
   * - Second ECO round, its extraction
     - 841060a04449ac40, 98a926f3944f75b3
     - 
   * - Hold patch, final database
     - e1643fa3a6051d13, c22609c5111ade04
     - 

The global-route databases differ in their bytes, but the DEF written from each (placement, every net, the 2,259 SRAM antenna diodes) and the preferred access point of every instance pin are the same, and every step from the detailed route on is byte-identical, so the difference lies in data that the detailed route computes again. Build A's routed database reads -0.283 ns, TNS -1.482 ns, hold -0.143 ns, the release record's figures, and its final database is byte-identical with release 1.0's (c22609c5...). This machine therefore repeats release 1.0 exactly, processor count aside, and the rebuild that parted is the other machine's.

The detailed route from a saved database
----------------------------------------

Each of the following ran the route stage's detailed route and antenna rounds in a session of its own, with 7 threads, from build A's ``groute.odb``, and wrote the same step databases:

.. list-table::
   :header-rows: 1

   * - Run
     - What differs
     - Violations after iterations 0 and 1
     - Detailed route, last step
     - Time
   * - Build A's route stage
     - one session from the clock tree on, as the flow runs it
     - 14,404; 3,133
     - 1526de646f9e572f; 2bdeee7344b2bfe6
     - 2,032 s (whole stage)
   * - P0
     - new session from ``groute.odb``
     - 14,237; 3,157
     - 9b9e14f7ce8d43d3; 179bb07ba4cc5bcb
     - 1,024 s
   * - P1
     - as P0, with ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX,-FMA4``
     - 14,237; 3,157
     - 9b9e14f7ce8d43d3; 179bb07ba4cc5bcb
     - 997 s
   * - P2
     - as P0, under ``taskset -c 12-14`` (3 processors for 7 threads)
     - 14,237; 3,157
     - 9b9e14f7ce8d43d3; 179bb07ba4cc5bcb
     - 2,259 s
   * - P3
     - the whole route stage from build A's ``cts.odb``, under ``taskset -c 8-11`` with ``OMP_NUM_THREADS=2``
     - 14,404; 3,133
     - 1526de646f9e572f; 2bdeee7344b2bfe6
     - 2,998 s

What each shows:

- Processor count and OpenMP threads (build B, P3): the route does not follow the number of processors visible or the OpenMP default; the flow gives OpenROAD ``-threads $(THREADS)`` and nothing took its thread count from the machine.
- Floating point (P1): with the FMA and AVX2 paths of the C library's maths functions switched off, ``exp``, ``pow``, ``sin`` and ``cos`` differ in the last bit on about 1 in 1,500 arguments (1,355 of 2,000,000 for ``exp``, measured with a small C program here), and the detailed route is byte-identical all the same. The other machine also repeated placement, the tree and the timing repair of the global route, which read those functions at every step, so a different floating-point path there is unlikely too.
- Scheduling (P2, P3): seven threads on three or four processors, with other runs beside them, gave byte-identical routes, so no race between the router's threads showed.
- Session state (P0 against build A): the detailed route depends on more than the saved database. Started in a new session from the same ``groute.odb``, it differs from the first iteration on. The route stage runs pin access ahead of the global route in the same session, which suggests that the router keeps state from it; this was not traced further. Both ways repeat exactly on this machine.

The flow sets no time or memory limit. Of the router's source, only its flow control between iterations was read (OpenROAD's detailed route, the flow state machine), which decides on violation counts and arguments, not on time; the rest was not read.

The cause: the tools' memory layout
-----------------------------------

A later pair of builds from an empty build, side by side at 98e5b9b, was set up to differ in what a checkout on another machine differs in: build X in ``/var/cache/channel_tracker/X/tree`` with the login environment and all 15 processors, build Y in ``/var/cache/channel_tracker/release_1_0_1_second_build_Y/tree`` under ``env -i`` with six variables and ``taskset -c 0-7``. Their netlists, floorplans, power grids and global placements were byte-identical, but their placed databases were not: two flip-flops, ``u_engine.result_word[93]`` and ``u_llr_output.queue[2][3]``, were mirrored in one and not in the other, and every later stage differs from there. Two more placements from the same power-grid database, with 7 threads each, took the two differences apart:

.. list-table::
   :header-rows: 1

   * - Run
     - Path of the tree
     - Environment, processors
     - ``place.odb``, SHA-256
   * - X
     - ``/var/cache/channel_tracker/X/tree``
     - login, 15
     - 6efa106bc06f9905
   * - E
     - ``/var/cache/channel_tracker/E/tree``
     - as Y's, 15
     - 6efa106bc06f9905
   * - E2
     - ``/var/cache/channel_tracker/release_1_0_1_second_build_E/tree``
     - login, 15
     - c7d1293097795d65
   * - Y
     - ``/var/cache/channel_tracker/release_1_0_1_second_build_Y/tree``
     - ``env -i``, six variables, 8
     - dcadec86ce08f383

E2 differs from X in the path alone, and gives the placement of builds A and B above, which ran at yet another path in another session; E differs from X in the environment alone and gives X's; Y differs from E2 in the environment and the processors. The result thus follows the path of the checkout and, at some paths, the environment, and in no simple way, which points at the layout of the tool's memory rather than at any setting. The mirroring step of OpenROAD's detailed placement (``optimize_mirroring``) shows how: in the public source of OpenROAD (``src/dpl``, the OptimizeMirroring class, read for this record; the source of the installed 26Q2 build was not at hand) it collects the nets from an ``std::unordered_map`` keyed by their addresses and sorts them by half-perimeter with an unstable sort, so nets of equal length keep an order that follows where they lie in memory, and the mirroring of each cell depends on the cells before it. Where a tool holds the checkout's path or the environment in memory, they move its later allocations, and with them such orders. The same kind of order inside the detailed router would explain the session dependence above (P0 against build A) and the rebuild that parted on the other machine, whose checkout lay at another path; the router's source was not read for it.

The flow was changed at f4f43a4: each OpenROAD and Yosys step runs through ``flow/tool_env.sh``, which bind-mounts the tree at ``/tmp/channel_tracker_flow`` in a mount namespace of its own, starts the tool there, and gives it only a fixed ``PATH``, ``HOME`` and ``LANG``, the kit's locations and the flow's own variables; the approved library names its views relative to the tree. Two placements with the wrapper, from the same power-grid database, in ``/var/cache/channel_tracker/T/tree`` with the login environment and all processors and in ``/var/cache/channel_tracker/a_much_longer_directory_name_T2/tree`` under ``env -i`` with an extra variable and ``taskset -c 0-7``, gave the same placed database (dcadec86ce08f383). The two builds of release 1.0.1 test the whole flow so (run record "Release 1.0.1: two builds from an empty build"); their placements are byte-identical with each other (6efa106bc06f9905) but not with T's. Two more placements with the wrapper at f4f43a4 took that apart: G, by ``make place`` in a third tree, gave dcadec86ce08f383 as T did, and G2, the same tree's step started by hand as T's was, gave it too. ``make signoff`` exports ``ROUTE_SETUP_LIMIT`` to every step it builds, and the wrapper passes it on as one of the flow's variables, so the steps of ``make signoff`` see one variable more than those of ``make place`` or ``make views``. G again, by ``ROUTE_SETUP_LIMIT=-1000 make place``, gave 6efa106bc06f9905, the placement of the two builds: that one variable gives another placement. Builds therefore compare only when made by the same make command, as the two builds of release 1.0.1 are.

A probe script that runs the place stage's steps from its global-placement database up to the mirroring step gave, in one tree with one environment:

.. list-table::
   :header-rows: 1

   * - Runs
     - Threads, processors
     - Cells before the mirroring step
     - Orientations after it
   * - 3 with address randomization, 3 without (``setarch -R``), side by side
     - 1, any
     - all equal
     - all equal (c33aa39e)
   * - 3 side by side
     - 7, any
     - equal to the above
     - all equal (f1261a91)
   * - 1 under ``taskset -c 0``, 1 under ``taskset -c 1-2``
     - 7 on one and on two processors
     - equal to the above
     - equal to the 7-thread runs (f1261a91)

So address randomization and processor load do not move the result; the thread count and everything the tool holds before the step do, which the flow pins (``THREADS``, the wrapper).

Outcome
-------

The builds part where OpenROAD orders objects by their addresses, and the layout of its memory follows the checkout's path, the environment and the thread count. The experiments of the first sections, which changed none of those, could not show it; the builds at other paths did. Since f4f43a4 every OpenROAD and Yosys step runs from a fixed path with a fixed environment (``flow/tool_env.sh``), and the thread count is ``THREADS``. The two builds of release 1.0.1, at two paths, with two environments and two processor sets, gave byte-identical databases at every stage but the global route's bytes, and the same figures (run record "Release 1.0.1: two builds from an empty build"). Their route and ECO rounds equal the figures of the rebuild that parted on the other machine.

What is not shown: a build on a machine of another kind, or with another kernel, C library or OpenROAD build, which can move the layout again; none was at hand. Builds also compare only under the same make command, since ``make signoff`` passes ``ROUTE_SETUP_LIMIT`` to every step (above). The Liberty models therefore stay out of sign-off's ``rebuilt`` comparison and out of the repository: ``make views`` writes them from the build that is released, and the release notes give their SHA-256, like the GDS's. The abstract stays committed and compared; its antenna gate areas follow the build's netlist, and it was committed again from the builds of release 1.0.1 (3da23cb). Each build signs off on its own.

The step databases of a route stage stay in ``build/route/steps/`` with ``sha256.txt``, so that a rebuild elsewhere can be set against these sums step by step.
