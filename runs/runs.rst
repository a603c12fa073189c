Runs
====

Each row is one run of the flow on the full design at 1.0 GHz, newest last. Setup WNS and TNS are at the slow corner (SS) and hold WNS at the fast corner (FF), as the stage's own report gives them, on placement estimates up to global routing and on extracted parasitics after detailed routing. Area is the standard-cell area without taps and fill. The records named in the last column give the causes and fixes.

===  ========================  =======  =========  =========  ========  ========  ===  =========  ===========================================
Run  Stage reached             Commit   Setup WNS  Setup TNS  Hold WNS  Overflow  DRC  Area       Record
===  ========================  =======  =========  =========  ========  ========  ===  =========  ===========================================
1    detailed placement        37841b1  -6.8 ps    n/a        -16 ps    n/a       n/a  n/a        ``placement.rst``, logs not kept
2    clock tree                37841b1  -31.7 ps   n/a        +3.3 ps   n/a       n/a  n/a        ``clock_tree.rst``, logs not kept
3    detailed placement        37841b1  +1.0 ps    0          -15.8 ps  n/a       n/a  6,805 um2  ``placement.rst``
4    detailed route (stopped)  37841b1  -1.9 ps    -7.3 ps    +9.1 ps   0         n/a  n/a        ``routing.rst``, DRT-0509
5    clock tree                7299c99  -0.8 ps    -2.8 ps    +9.2 ps   n/a       n/a  n/a        ``clock_tree.rst``
6    detailed route (stopped)  7299c99  -0.8 ps    -2.0 ps    +14.3 ps  0         n/a  n/a        ``routing.rst``, DRT-0255
7    detailed placement        a8c4c54  +7.3 ps    0          -15.7 ps  n/a       n/a  6,825 um2  ``placement.rst``
8    clock tree                a8c4c54  -0.3 ps    -1.0 ps    +14.3 ps  n/a       n/a  n/a        ``clock_tree.rst``, 394 ps insertion
9    detailed route            3ba8eaa  -3.6 ps    -14.9 ps   +0.2 ps   0         0    7,513 um2  ``routing.rst``, ECO stopped, see there
10   global route              a8f956e  -2.7 ps    -4.3 ps    +14.9 ps  0         n/a  n/a        ``power_grid.rst``, ``clock_tree.rst``
11   detailed route            03f50e5  -4.7 ps    -5.1 ps    +2.5 ps   0         0    n/a        ``routing.rst``
11   ECO, full reroute         03f50e5  -3.4 ps    -5.5 ps    +12.5 ps  0         0    7,564 um2  ``routing.rst``, clock slew missed
11   ECO, second round         c497df0  +3.8 ps    0          +0.1 ps   0         0    7,575 um2  ``signoff.rst``, SIGNOFF PASS
12   clock tree                7b4412b  -0.5 ps    -1.4 ps    -10.1 ps  n/a       n/a  n/a        ``clock_tree.rst``, 337.5 ps, 60.3 ps
12   global route              7b4412b  -5.8 ps    -22.9 ps   +10.8 ps  0         n/a  n/a        ``clock_tree.rst``, clocks on M4 to M7
12   detailed route            7b4412b  +1.0 ps    0          +1.9 ps   0         0    n/a        ``signoff.rst``, clock slew 61.1 ps
12   ECO, split after repair   d61e22c  +1.6 ps    0          -0.1 ps   0         0    7,535 um2  ``signoff.rst``, hold -0.07 ps
12   ECO, split before repair  5333ee2  +6.7 ps    0          +9.4 ps   0         0    7,537 um2  ``signoff.rst``, SIGNOFF PASS
13a  clock tree                42a5d61  -0.6 ps    -0.9 ps    +14.8 ps  n/a       n/a  n/a        ``orientations.rst``, ORIENTATIONS 8
13a  global route              42a5d61  -1.6 ps    -3.8 ps    +14.9 ps  0         n/a  n/a        ``clock_tree.rst``, 410 repair cells
13b  clock tree                42a5d61  -0.5 ps    -1.3 ps    +14.8 ps  n/a       n/a  n/a        ``orientations.rst``, ORIENTATIONS 6
14   clock tree                e3f04d6  -0.6 ps    -0.9 ps    +14.8 ps  n/a       n/a  n/a        ``clock_tree.rst``, as run 13a
14   global route              e3f04d6  -1.6 ps    -3.8 ps    +14.9 ps  0         n/a  n/a        ``clock_tree.rst``, as run 13a
14   detailed route            e3f04d6  +3.9 ps    0          +11.7 ps  0         0    n/a        ``signoff.rst``
14   ECO, full reroute         e3f04d6  -4.1 ps    -9.0 ps    +6.3 ps   0         0    7,404 um2  ``signoff.rst``, setup missed
15   detailed route            abbeeba  +3.9 ps    0          +11.7 ps  0         0    n/a        ``signoff.rst``, as run 14
15   ECO, full reroute         c8e4945  -1.3 ps    -1.3 ps    +6.0 ps   0         0    7,405 um2  ``signoff.rst``, setup missed
16   clock tree                47baa12  -0.4 ps    -0.6 ps    +14.8 ps  n/a       n/a  n/a        ``clock_tree.rst``, dummy loads kept
16   global route              47baa12  -2.1 ps    -11.4 ps   +12.7 ps  0         n/a  n/a        ``signoff.rst``
16   detailed route            47baa12  -1.5 ps    -1.5 ps    -2.5 ps   0         0    n/a        ``signoff.rst``
16   ECO, full reroute         47baa12  +4.3 ps    0          +4.9 ps   0         0    n/a        ``signoff.rst``, before the swap
16   ECO, threshold swap       47baa12  +11.9 ps   0          +4.9 ps   0         0    7,433 um2  ``signoff.rst``, patches lost
17   clock tree                ee7c3a1  -0.4 ps    -0.6 ps    +14.8 ps  n/a       n/a  n/a        as run 16, at 14 threads
17   global route              ee7c3a1  -2.1 ps    -11.4 ps   +12.7 ps  0         n/a  n/a        as run 16
17   detailed route            ee7c3a1  -1.1 ps    -1.1 ps    -2.8 ps   0         0    n/a        ``signoff.rst``
17   ECO, full reroute         ee7c3a1  +0.5 ps    0          +4.9 ps   0         0    n/a        ``signoff.rst``, before the swap
17   ECO, threshold swap       ee7c3a1  +10.7 ps   0          +4.9 ps   0         0    7,435 um2  ``signoff.rst``, SIGNOFF PASS
18   detailed route            b20eeb8  -4.0 ps    n/a        -3.9 ps   0         0    n/a        ``signoff.rst``, release 1.0 repeated
18   ECO, threshold swap       b20eeb8  +12.3 ps   0          +5.0 ps   0         0    7,437 um2  ``signoff.rst``, SIGNOFF PASS
19a  clock tree                trial    -0.3 ps    -0.4 ps    +5.0 ps   n/a       n/a  n/a        ``clock_tree.rst``, clk nets at double spacing
19a  global route              trial    -1.5 ps    -7.8 ps    -0.9 ps   0         n/a  n/a        ``clock_tree.rst``, rule on clk nets only
19a  detailed route            trial    +2.3 ps    0          -2.2 ps   0         0    n/a        ``clock_tree.rst``, routed tree as built
19b  clock tree                trial    -23.1 ps   -47.6 ps   +5.0 ps   n/a       n/a  n/a        ``placement.rst``, density 0.50
19b  global route              trial    -50.2 ps   -250.6 ps  +4.7 ps   0         n/a  n/a        ``placement.rst``
19c  clock tree                trial    -0.5 ps    -1.5 ps    +5.1 ps   n/a       n/a  n/a        ``placement.rst``, placer's buffers not kept
19c  global route              trial    -5.9 ps    -12.7 ps   +4.9 ps   0         n/a  n/a        ``placement.rst``
19d  clock tree                trial    -30.0 ps   -95.2 ps   +5.0 ps   n/a       n/a  n/a        ``placement.rst``, as 19c at density 0.50
19d  global route              trial    -50.8 ps   -282.5 ps  +2.9 ps   0         n/a  n/a        ``placement.rst``
19e  clock tree                trial    -0.6 ps    -1.1 ps    +4.7 ps   n/a       n/a  n/a        ``clock_tree.rst``, no dummy loads
19e  global route              trial    -5.6 ps    -24.9 ps   +4.3 ps   0         n/a  n/a        ``clock_tree.rst``
19f  clock tree                trial    -0.5 ps    -1.1 ps    +4.9 ps   n/a       n/a  n/a        ``clock_tree.rst``, window 250 to 305 ps
19f  global route              trial    -5.2 ps    -33.2 ps   +4.7 ps   0         n/a  n/a        ``clock_tree.rst``, 455 repair cells
20   clock tree                8799e76  -0.7 ps    -2.0 ps    +7.9 ps   n/a       n/a  n/a        ``clock_tree.rst``, 302.7 ps, 48.3 ps
20   global route (stopped)    8799e76  -58.7 ps   -9925 ps   -30.0 ps  0         n/a  n/a        GRT-0228 in the route after repair
20   global route              13fac8c  -2.6 ps    -20.8 ps   -4.0 ps   0         n/a  n/a        full route after repair, 394 cells
20   detailed route            13fac8c  -17.4 ps   -86.2 ps   -5.0 ps   0         0    n/a        ``signoff.rst``
20   ECO, threshold swap       13fac8c  +10.7 ps   0          +6.7 ps   0         0    7,141 um2  ``signoff.rst``, electrical failed
20   ECO, threshold swap       6165530  +10.7 ps   0          +6.7 ps   0         0    7,141 um2  ``signoff.rst``, record failed
21a  clock tree                trial    -0.8 ps    -2.1 ps    +7.9 ps   n/a       n/a  n/a        ``clock_tree.rst``, 32 leaf buffers centred
21a  global route              trial    -3.4 ps    -20.8 ps   +7.3 ps   0         n/a  n/a        ``clock_tree.rst``, 382 repair cells
21b  clock tree                trial    -1.3 ps    -1.4 ps    +7.8 ps   n/a       n/a  n/a        ``clock_tree.rst``, 19 branch nets halved
21b  global route              trial    -11.1 ps   -91.4 ps   +4.9 ps   0         n/a  n/a        ``clock_tree.rst``, 351 repair cells
21b  detailed route            trial    -6.6 ps    -9.3 ps    -0.7 ps   0         0    n/a        ``clock_tree.rst``, routed after run 21
21c  clock tree                trial    -0.3 ps    -0.4 ps    +5.0 ps   n/a       n/a  n/a        ``clock_tree.rst``, SRAM taps reach 150 um
21   clock tree                07871a8  -0.7 ps    -1.6 ps    +8.0 ps   n/a       n/a  n/a        ``clock_tree.rst``, 304.3 ps, 49.9 ps
21   global route              07871a8  -4.8 ps    -34.9 ps   +7.8 ps   0         n/a  n/a        378 repair cells
21   detailed route            07871a8  -24.6 ps   -148.9 ps  +1.7 ps   0         0    n/a        ``signoff.rst``
21   ECO, threshold swap       07871a8  +10.3 ps   0          +6.4 ps   0         0    7,140 um2  ``signoff.rst``, release 1.1, SIGNOFF PASS
22   clock tree                1dc28b1  -0.7 ps    -1.6 ps    +8.0 ps   n/a       n/a  n/a        as run 21
22   global route              1dc28b1  -4.8 ps    -34.9 ps   +7.8 ps   0         n/a  n/a        as run 21
22   detailed route            1dc28b1  -12.4 ps   -63.7 ps   +0.9 ps   0         0    n/a        ``signoff.rst``
22   ECO, threshold swap       7f7cafe  +10.1 ps   0          +7.2 ps   0         0    7,140 um2  ``signoff.rst``, record failed
23   clock tree                da10e6d  -0.7 ps    -1.6 ps    +8.0 ps   n/a       n/a  n/a        as run 21
23   global route              da10e6d  -4.8 ps    -34.9 ps   +7.8 ps   0         n/a  n/a        as run 21
23   detailed route            da10e6d  -12.4 ps   -63.7 ps   +0.9 ps   0         0    n/a        as run 22
23   ECO, threshold swap       da10e6d  +10.1 ps   0          +7.2 ps   0         0    7,140 um2  ``signoff.rst``, SIGNOFF PASS
===  ========================  =======  =========  =========  ========  ========  ===  =========  ===========================================

Run 9 is the pass from the clock tree of 491d661 on, routed again after the fix of 3ba8eaa. Run 4 ran on the clock-tree script of 37841b1 with the clock gates moved to their registers, a change committed in 7299c99. The clock-tree experiments between runs 5 and 8 ran the clock-tree stage alone on a copy of the placed database and are listed in ``clock_tree.rst``.

Run 10 was stopped after global routing, once the RTL change of af1966a called for a new pass. Run 11 is that pass, from synthesis to the final database. Its ECO stage ran twice on the same routed database, and each ECO row gives the stage's own report after every net was routed again.

Run 12 rebuilt every stage with ``make signoff`` in an empty build folder at 7b4412b. Its ECO stage first copied the routed database through, and ran twice more on it with the changes of d61e22c and 5333ee2; each ECO row gives the stage's own report after every net was routed again.

Runs 13a and 13b are trials at 4 threads (``SHP_THREADS=4``), side by side, each in a build folder of its own. Run 13a ran the tree and global-route stages of 42a5d61 on run 12's placed database. Run 13b ran every stage from synthesis to the tree with ORIENTATIONS 6 on a scratch copy of the repository.

Run 14 ran ``make signoff`` in an empty build folder at e3f04d6, in one piece. Its tree and global-route stages gave exactly the figures of run 13a, at 8 threads against 4.

Run 15 ran ``make signoff`` in one piece in an empty build folder, started at abbeeba. Its checkout was moved to c8e4945 (the ECO stage's setup margin) while detailed routing ran, before the ECO stage started, and to 844da25 (``runs/signoff.csv`` from run 14) before the sign-off step. Up to the routed database it repeated run 14 exactly.

Run 16 ran ``make signoff`` in one piece in an empty build folder at 47baa12. Its ECO stage wrote the database after the extraction, which lost the routed wires' patches, and its sign-off failed routing, drc and lvs (``signoff.rst``). Its make run was stopped during the project checks, after the edit for ee7c3a1 had made make start the ECO stage again in its folder; that restart wrote nothing but empty logs.

Run 17 ran ``SHP_THREADS=14 make signoff`` in one piece in an empty build folder at ee7c3a1, and no flow, script, constraint or RTL file changed until every step had ended (documents were edited while its last checks ran). Its stages up to global routing gave exactly the figures of run 16 at 8 threads. Detailed routing at 14 threads differed slightly from run 16's. Its ``signoff run`` ended SIGNOFF PASS (``signoff.rst``).

Run 18 repeated release 1.0's ``SHP_THREADS=14 make signoff`` in one piece from a clean checkout of b20eeb8, in an empty build folder on another machine, in about three hours. Up to global routing it gave exactly run 17's figures (tree stage clk 319.7 ps and 53.5 ps, global route -2.1 ps and -11.4 ps). Detailed routing at the same thread count gave a different route, and every figure from there on differs slightly from run 17's, as the table in ``signoff.rst`` shows. Its TNS after detailed routing was not recorded. Its ``signoff run`` ended SIGNOFF PASS with 29 checks passed, and every project script passed.

Runs 19a to 19f are trials for release 1.1, each in a build folder of its own with a copy of the repository, run stage by stage with ``openroad`` on the stage scripts rather than by make, at 4 to 8 threads side by side. They started from run 17's databases: 19a from its placed database, and the others from its power grid with a new global placement. All used a hold margin of 5 ps. 19a ran the tree with double spacing on every clock net, and its global route failed after repair with GRT-0116 (congestion at the ring node's gated clocks); its row gives the second attempt, with the rule kept to the clk nets. Run 19b placed at a density of 0.50, 19c kept none of the global placer's buffers, and 19d did both, without the tree builder's dummy loads. 19e ran the tree of 19d on 19c's placement, and 19f the same with the balance window lowered to 250 to 305 ps. Runs 19b and 19c kept the tree builder's dummy loads and routed globally with the rule on every clock net. Runs 19d to 19f set the rule on every clock net in the tree stage and took it off the ring_clk nets before global routing. Commit 8799e76 took the changes of 19a, 19c, 19e and 19f.

Run 20 started ``SHP_THREADS=14 make signoff`` in an empty build folder at 8799e76. Its global-route stage stopped in the incremental route after repair (GRT-0228, an edge usage of 65535 against a limit of 3,300), so 13fac8c routes in full after the repair, and ``make final`` went on from the tree-stage database, which it kept. Its first sign-off failed ``electrical`` on one net and ``record``. The edit for 6165530 was made while make ran the project checks, and make started the ECO stage again; that run was stopped, and ``make final`` with every sign-off step ran again at 6165530 from the routed database. That ECO stage repeated the first one's repair, reroute and setup figures exactly, and added the swap of the slow net's driver. Run 20 is therefore no one-piece run of a single commit.

Runs 21a and 21b are trials for the two clock targets that run 20 missed, each in a build folder of its own with a copy of the repository at 7 threads, side by side, from run 20's placed database, through the tree and global-route stages. Run 21a moves every leaf buffer more than 10 um from its registers' centre to it, and run 21b also halves branch nets whose load slew exceeds 40 ps on the estimate (``clock_tree.rst``). Commit 07871a8 took run 21a's change.

After run 21 had ended, trial 21b's global-route database was routed in detail to measure its clock error, and run 21c ran the tree stage of 07871a8 on run 21's placed database with a reach of 150 um for the SRAM taps (``clock_tree.rst``). Neither change is in the flow.

Run 21 is release 1.1: ``SHP_THREADS=14 make signoff`` in one piece in an empty build folder at 07871a8, from 23:03 to 00:48 (1 h 45 min), with no edit to the flow while it ran. Its tree stage moved 35 leaf buffers to their registers and gave clk 304.3 ps and 49.9 ps (run 21a: 302.7 and 48.3 ps on the same placement; the stage's code differs from the trial's only by one legalization before the leaf splits, which the trial's disabled branch step ran). The ECO stage split no clock net. Its ``signoff run`` ended ``SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, ``record`` included against run 20's record, and every project script passed (``signoff.rst``).

Run 22 ran ``SHP_THREADS=14 make signoff`` in an empty build folder, started at 1dc28b1, from 09:17 to 10:48 (1 h 31 min). Three commits were made while its tree and routing stages ran, each before the first step that reads its file: 6fc0b51 changed the shift constraints, which only sign-off, the views and the ``scan_en`` report read, 8369d97 that report's script, and 7f7cafe the ECO stage's script. Run 22 is therefore no one-piece run of a single commit, but every stage ran on the files of 7f7cafe, whose stamps of the earlier stages equal those of 1dc28b1. Up to global routing it gave exactly the figures of run 21. Its ``signoff run`` failed ``record`` alone, on the coverage of the exceptions that the new shift constraints change, and da10e6d records its figures (``signoff.rst``).

Run 23 ran ``SHP_THREADS=14 make signoff`` in one piece in an empty build folder at da10e6d, from 10:56 to 12:36 (1 h 40 min), with no edit to the flow, scripts, constraints or sign-off files while it ran. It repeated run 22 exactly, detailed routing and the ECO stage included, on the same machine at the same thread count. Its ``signoff run`` ended ``SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, ``record`` included against run 22's record, and every project script passed (``signoff.rst``).

