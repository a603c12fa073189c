Routing
=======

Deprecated layer options
------------------------

The first detailed route, on the clock-tree database of the first tree (``clock_tree.rst``), stopped at once:

.. code-block:: text

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.
   Error: route.tcl, 47 DRT-0509

Its global route had passed with no overflow, at a slow-corner WNS of -53.9 ps before repair and -1.9 ps after it (1,009 cells added). The layers were already set by ``set_routing_layers``, so the options were removed from ``detailed_route`` in the route and ECO stages. Global routing and its repair became a stage of their own with a checkpoint, so that a detailed-route failure no longer repeats them.

SRAM pins off the track grid
----------------------------

The next detailed route stopped in its first iteration:

.. code-block:: text

   [WARNING DRT-0418] Term u_front.u_line_buffer.gen_macro\[0\].u_sram.u_ram/rd_out[0] has no pins on routing grid
   Failed to find a path between pin u_front.u_line_buffer.gen_macro\[0\].u_sram.u_ram/wd_in[78] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net10500 in worker of routeBox ( 15960 71820 ) ( 19950 75810 ).

Every SRAM signal pin lay between two M4 tracks. The pins are 0.024 um tall at y = 0.048 + k x 0.048 in the macro's frame, which is on the grid in R0. Both orientations of the floorplan (R180 and MX) mirror the macro in y, and with its 84 um height and the row's bottom at 52.080 um the mirrored pin centres fell half a pitch off the tracks, at 136.020 um and below. Global routing does not look at pin access, so it passed.

The floorplan now places each SRAM with ``place_macro``, which snaps it to the track grid, and lowers it by one pitch where the snap lifted it over the core edge. The row's bottom is 52.056 um, and its top 0.024 um under the core edge. The floorplan check gained a test of every SRAM signal pin against the M4 tracks, which fails on the earlier placement:

.. code-block:: text

   check_floorplan: FAIL  macro 0 has every signal pin on a M4 track (267 off)
   check_floorplan: FAIL  macro 1 has every signal pin on a M4 track (267 off)

and passes on the new one. The whole flow was run again from the floorplan.

First detailed route
--------------------

The pass of commit 491d661 routed in 79 minutes at 8 threads and about 22 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14977.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2300.      (1)
   [INFO DRT-0199]   Number of violations = 1635.      (2)
   [INFO DRT-0199]   Number of violations = 135.       (3)
   [INFO DRT-0199]   Number of violations = 7.         (4, 5)
   [INFO DRT-0199]   Number of violations = 0.         (6, stubborn tiles)
   route: detailed route: 0 DRC markers
   Total wire length = 341199 um.

The wire is on M2 (88,699 um), M3 (95,257 um), M4 (83,661 um), M5 (14,748 um), M6 (58,509 um) and M7 (322 um). The stage then stopped before it wrote the database, on its own count of the wire length (``dbWire getLength`` returns a pointer in this OpenROAD version), and the routing was lost. The stage now writes the database and the DEF right after fill and before any report, and the router's own log gives the wire length. Detailed routing ran again from the global-route checkpoint.

Second detailed route and the ECO
---------------------------------

The rerun from the global-route checkpoint repeated the first one exactly (14,977 violations down to 0 in six iterations) and wrote the database. Its own figures on extracted parasitics:

.. code-block:: text

   route: detailed route: 0 DRC markers
   route: antenna violations 0
   route: detailed route, extracted SS: setup WNS -3.6 ps, TNS -14.9 ps, hold WNS 17.9 ps
   route: detailed route, extracted FF: setup WNS 354.6 ps, TNS 0.0 ps, hold WNS 0.2 ps

The ECO stage, which also reads the scan ports' functional budgets, found four slew violations, -3.6 ps of setup and -5.3 ps of hold at the fast corner. Repair added 306 cells and resized 4, and 610 nets lost their wiring. Its incremental detailed route then reported broken connectivity on 7,111 nets that it had not touched and stopped with a segmentation fault:

.. code-block:: text

   eco: repair added 306 cells and changed 4, rerouting 610 nets
   Error: checkConnectivity break, net s_tdata[13]
   Error: net11665 11 pin not visited #guides = 103
   /bin/bash: line 1: 20377 Segmentation fault      openroad -no_init -exit -log build/eco/eco.log flow/eco.tcl

Another hour of routing did not fit in the time left for run 9, so the routed database was copied by hand to the ECO checkpoint, as the stage itself does when nothing fails, and the final database, DEF, netlist and GDS were written from it by ``make final``. The final database therefore carries the routed stage's -3.6 ps of setup, the fast-corner hold misses of the scan ports and the four slew violations. ``make final`` from a clean build stops in the ECO stage until the stage is fixed. The next step is the recipe that ``signoff help closing`` gives for an ECO that meets DRT-1231: destroy the wiring of every net and keep the guides, which the tool's notes give as about 20 minutes on a block of this size.

ECO trial on the routed database of run 9
-----------------------------------------

The net-by-net destruction in the ECO stage missed nets that repair changes without moving a cell (pin swaps, removed buffers), so a second version compared each net's pins before and after repair and destroyed the wiring of every net whose pins, or whose cells' places and sizes, had changed. It ran on a copy of run 9's routed database with sign-off's SPEF, at 6 threads:

.. code-block:: text

   eco: setup -3.6 ps, hold -5.3 ps, 4 slew and 0 capacitance violations
   eco: repair added 286 cells and changed 4, rerouting 577 nets
   [INFO DRT-0199]   Number of violations = 808.
   [INFO DRT-0199]   Number of violations = 422.
   [ERROR DRT-1231] Pin u_datapath.st03_pair_sum\[85\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 151 DRT-1231

The router kept the other nets' wiring, swept the whole die in each of its first two iterations (about 15 minutes each, 24 GB), and stopped in the third on a pin of a register that repair had not touched. The ECO stage of commit 03f50e5 therefore destroys every signal wire after repair and routes the whole design again along its guides, as ``signoff help closing`` describes for DRT-1231. That costs about as long as the first detailed route, and it runs only when the routed database fails timing or a slew or capacitance limit.

ECO stage of run 11
-------------------

Run 11 routed with 0 markers at -4.7 ps of setup at the slow corner (TNS -5.1 ps) and +2.5 ps of hold at the fast corner. The ECO stage then ran twice on that routed database.

The first round (commit 03f50e5) repaired setup to a margin of 0 and hold to 15 ps, added 148 cells and resized 2, and routed all 54,703 signal nets again in about 45 minutes with 0 markers. Its own report then read -3.4 ps, and the whole sign-off run agreed (-3.4 ps on 2 endpoints). That run also failed the typical-corner clock slew limit of 60 ps on 25 pins (97.9 ps at ``u_front.u_line_buffer.packing[2]``), whose leaf net ran 47 um across an SRAM. The tree stage splits only the tree builder's leaf nets, and this net sat one level higher in a gated tree and drove registers directly.

The second round (commit c497df0) repairs setup to a 10 ps margin by sizing alone, since a trial with buffering stopped with RSZ-0074 on a net that the repair had made, and splits every clock net that drives only registers over more than 30 um:

.. code-block:: text

   eco: repair added 148 cells and changed 59
   eco: split 33 clock leaves wider than 30 um
   eco: rerouting 54431 nets
   eco: detailed route: 0 DRC markers
   eco: after ECO SS: setup WNS 3.8 ps, TNS 0.0 ps, hold WNS 26.3 ps
   eco: after ECO FF: setup WNS 336.3 ps, TNS 0.0 ps, hold WNS 0.1 ps

The split leaves were not timed before the reroute, and the fast-corner hold margin came out at 0.1 ps in the stage's own report.

Repeatability
-------------

Every stage up to global routing has repeated exactly whenever its inputs were the same: at 4, 8 and 14 threads (runs 13a, 14, 16 and 17) and on another machine from a clean checkout (run 18 against run 17). Detailed routing repeated once, from one checkpoint at 8 threads (above), but runs 17 and 18 routed the same global-route database at 14 threads into different layouts:

=====================================  ===============  ===============
Figure                                 Run 17           Run 18
=====================================  ===============  ===============
Detailed route, setup SS               -1.1 ps          -4.0 ps
Detailed route, hold FF                -2.8 ps          -3.9 ps
ECO repair, cells added / changed      396 / 174        413 / 209
Final setup SS / hold FF               +10.7 / +4.9 ps  +12.3 / +5.0 ps
Placed cells                           53,074           53,091
=====================================  ===============  ===============

A fixed thread count therefore does not make detailed routing repeat. From that stage on, the ``record`` check (2% against ``runs/signoff.csv``) is the measure of how closely two runs agree.

Run 20's ECO stage ran twice from the same routed database at 14 threads on this machine, and its reroute repeated exactly (setup +7.1 ps at SS and +6.7 ps of hold at FF after it, and the same three threshold swaps). The two routes that differed, runs 17 and 18, ran on different machines, so whether a route repeats on one machine at one count was seen once, not shown in general.
