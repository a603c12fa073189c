Design review
=============

The plan was reviewed against the requirements alone. Each finding below came with a concrete failing case. The specification includes every fix, and the last column names the testbench run (``+test=NAME``) or flow run that covers it. Findings R1 to R13 are from the review of the architecture, S1 to S4 from a second review of the plan, C1 to C4 from a reading of the layout flow and its run records after run 12, C5 and C6 from runs 15 and 16, P1 to P5 from a reading of release 1.0, and C7 from a reading of release 1.1's constraints.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 3,840 x 2,160 frames back to back, next TUSER in the cycle after the last TLAST. Replica lines cut short by the next frame lose rows 2,158 and 2,159, and the same TUSER was also listed as an error.
     - serious
     - Frames may follow back to back. The replica lines run beside the next frame's rows 0 and 1, the slot rotation runs on across frames, and the configuration follows the data stage by stage.
     - ``update``, ``workload``
   * - R2
     - LINE_WIDTH 12 with lines back to back needs a read and a write of one word in one cycle. FRAME_HEIGHT 1 gives a two-row output.
     - serious
     - LINE_WIDTH is even, 32 to 4,096, and FRAME_HEIGHT 4 to 4,096. Other values are refused with RESULT 2.
     - ``sizes``, ``ring``
   * - R3
     - LINE_WIDTH 4,096: the write of the last word of row R and the prefetch of word 0 of row R+1 fall on one macro in one cycle.
     - serious
     - Every write waits in a holding register and slips behind reads. The line buffer asserts at most one access per macro per cycle.
     - assertion in the line buffer, every run; ``sizes``
   * - R4
     - Ring reset while an update is pending: staging and request reset together, and a TUSER inside the crossing delay copies changing bits.
     - serious
     - Staging registers have no reset. A ring reset clears the node and the request only, and the synchronized busy level keeps staging writes refused until a copy that has started is complete.
     - ``ring_reset``
   * - R5
     - Pixel reset next to a copy: the ring may report the update done while the shadows were reset, or repeat it.
     - serious
     - A pixel reset clears the acknowledge, busy and the configured flag, and frames are discarded until an update is taken after the reset.
     - ``pixel_reset``, ``resets``
   * - R6
     - CTRL.UPDATE written during a pixel reset and TUSER in the first cycle after release.
     - minor
     - The specification gives the cycles after release from which a TUSER is accepted and takes a pending update.
     - ``resets``
   * - R7
     - A double-width clock trunk rule on M6 and M7 gives 0.064 um, outside the layers' width table.
     - serious
     - The trunk uses 0.16 um or minimum width at double spacing.
     - routed run, signoff drc
   * - R8
     - About 1,040 driven SRAM inputs with 50 ps hold need 2,100 to 5,200 hold buffers that the cell budget omitted.
     - serious
     - SRAM clock pins are tapped about 40 ps early, a budget line covers tree, hold and repair cells, and ORIENTATIONS is set from the placed count.
     - placed run, clock report
   * - R9
     - The window stage is muxes and wire, about 35% of the period, and cannot reach the 75% floor.
     - serious
     - The balance rule covers stages 3 to 11, whose paths start at the window register or later.
     - stage balance script on the placed and routed databases
   * - R10
     - The latency headroom was misstated, and 10 or 12 orientations add a compare level to the argmax.
     - minor
     - The specification states the headroom and the 75% floor as the limit on the stage count.
     - ``FIGURE latency_cycles``, stage balance script
   * - R11
     - Ring forwarding in one cycle cannot keep both the input and the output at a register.
     - minor
     - A word passes a block in two ``ring_clk`` cycles.
     - ``ring``
   * - R12
     - The ring domain has about 450 flip-flops against 600 to 800 in each pixel chain.
     - minor
     - Chains 0 to 6 are balanced on ``clk``, and chain 7 holds the ring domain alone.
     - scan shift simulation
   * - R13
     - The west macro's obstruction covers the west edge from y = 53 um, where the stream pins would land.
     - minor
     - The west stream pins lie below y = 50 um.
     - floorplan check in CI
   * - S1
     - Old width 3,840, new width 1,920. The gap of (old - new)/2 = 960 cycles lets the new frame's row 2 complete windows while the second replica line still runs, for about 960 cycles.
     - serious
     - The gap is at least old width minus new width idle cycles. The stream control checks it at the TUSER beat (too early if the replica lines still need more than 2 x B_new cycles) and flags the early-frame error.
     - ``update``
   * - S2
     - A LINE_WIDTH that breaks every frame stops the shadows from loading, so the acknowledge never returns and every staging write is refused.
     - serious
     - The load token follows the previous frame's last window, not the new frame's first, so the update completes even when the new frame breaks.
     - ``errors``
   * - S3
     - A ring reset during a long copy clears the pending state, and new coefficients are accepted while the pixel domain still copies.
     - serious
     - A copy-busy level crosses to the ring, and staging writes are refused while it is high, also after a ring reset.
     - ``ring_reset``
   * - S4
     - A row 0 broken by an early TLAST advances the slot rotation, so the next frame overwrites a slot that the previous frame's second replica line still reads.
     - serious
     - The slot rotation advances only on a row that ends without error, and the row after a broken row reuses its slot.
     - ``errors``
   * - C1
     - The tree stage balanced clk on M5's layer values while the clock nets route on M4 to M7, and run 12's routed tree came out 22 ps earlier than the stage's estimate (315.4 against 337.5 ps). A leaf net of 13.7 um took 88 um of wire and broke the clock slew limit, and the ECO stage split it and timed the split without its wire.
     - serious
     - The tree stage estimates clock wires with M5's resistance and the capacitance that matches the extraction of routed clock nets (0.137 fF/um), and balances into 270 to 325 ps. In run 14 the stage's clk insertion came within 1.4 ps of the routed tree's (319.5 against 320.9 ps), and the skew within 7 ps. The ECO stage split seven clock nets in runs 14 and 15, six of them because the scan restitch had removed the tree builder's dummy loads. The restitch keeps them from 47baa12 on, and runs 16 and 17 split two: the packing registers' net for a sink over 55 ps of slew at SS, and a stage-8 leaf 30.0 um wide. The ECO stage still times a net it splits without its new wire. The clock nets keep their layer range (M4 to M7) and the tree's spacing rule. A global route of the clock nets alone ahead of the rest (``set_nets_to_route``) and guides that keep leaf nets off the SRAMs were not tried, and stay open.
     - runs 13a, 14 and 15 (tree stage against the routed clock report, ``runs/clock_tree.rst``)
   * - C2
     - Run 12's tree stage added 3,628 hold cells, 2,430 of them on scan shift paths between registers of different tree leaves, because each chain was a placement serpentine.
     - minor
     - The tree stage orders each chain by tree leaf before hold repair, with the clk chains within one flop of each other. Hold cells at the tree stage fell to 2,393 (1,550 on shift paths) on the same placement, and on the final database of run 14 to 3,007 against run 12's 3,960 (run 17: 3,073, 1,910 of them on shift paths, with the tree builder's dummy loads kept).
     - runs 13a, 14 and 15, scan shift simulation on every chain
   * - C3
     - ORIENTATIONS was kept at 8 against an estimate that 6 would land nearer 50,000 cells, from a count at 6 that was scaled, not laid out.
     - minor
     - Counts 6 and 8 were laid out through the tree and hold repair with the same scripts. Count 8 is expected 2,586 cells over the plan and 6 3,118 under, so 8 stays. Run 14 ended at 52,846 cells, and run 17, with the tree builder's dummy loads kept, at 53,074.
     - runs 13a and 13b (``runs/orientations.rst``)
   * - C4
     - The README cited a proof for one surviving mutant that the repository neither holds nor runs.
     - minor
     - The README gives the argument as reasoning, beside the random runs against the model.
     - none (a document fix)
   * - C5
     - The ECO stage repairs setup on the routed parasitics and then routes every net again, which moved the stage-3 carry-save paths by more than the repair's margin: -4.1 ps after a 10 ps margin in run 14, and -1.3 ps after 20 ps in run 15, both read the same by sign-off.
     - serious
     - After the reroute and its extraction, the ECO stage moves the largest-delay logic cell of each path below 10 ps one threshold faster, in rounds (``flow/vt_swap.tcl``). The cells keep outline and pins, so no wire changes. The swaps are listed and applied to the database written before the extraction (``flow/eco_swap.tcl``). Run 16 swapped 4 cells, from +4.3 to +11.9 ps at SS; run 17 swapped 9, from +0.5 to +10.7 ps, and signed off.
     - runs 16 and 17 (``runs/signoff.rst``)
   * - C6
     - The ECO stage of 47baa12 wrote its database after extract_parasitics, which drops the routed wires' patches from the session. Run 16's sign-off then failed routing (15,876 Min_Area markers on M2, among others), drc and lvs, while slack passed.
     - serious
     - The stage writes before the extraction again, and applies the threshold swaps from their list in a second session, which checks each instance's old master and that every connected signal net keeps a wire. That script was seen to fail on a list with a wrong old master.
     - run 17 (routing, drc and lvs pass), and the script's own fail case
   * - P1
     - Run 17's routed clk tree came out 17.8 ps later and 23.6 ps wider than the tree stage had built it (337.5 and 77.1 ps against 319.7 and 53.5 ps), where run 14's had matched within 1.4 ps, and left 2.9 ps of the skew limit. The ECO stage still split two clock nets and timed them without their new wire.
     - serious
     - Traced to coupling: the same tree with the same routes carried up to 25% more wire capacitance on two nets of the latest register's path in run 17, from the signal wires that detailed routing put beside them. Every clk net now has double spacing on M4 to M7, the estimate's capacitance is refitted to such wire (0.117 fF/um), the tree builder adds no dummy loads, and the tree stage splits every leaf that the ECO stage would split (27 um, or 40 ps of sink slew on the estimate) and moves every leaf buffer more than 10 um from its registers' centre to that centre, since run 20's ECO stage split the leaf whose buffer the tree builder had left 49.7 um from its registers. The global-route stage routes in full after its repair. Clock nets are not routed ahead of the signal nets, since neither router takes an order of nets; the spacing rule keeps the neighbours away whatever the order. No guide keeps leaf nets off the SRAMs. With the splits, run 20's routed database had 150 um of its 8,255 um of leaf clock wire over an SRAM, against 464 um of 9,600 um on run 17's final database, and 465 um of upper-level wire where the trunk crosses the row to the channels.
     - runs 19a (routed tree against the stage: 323.5 and 78.1 ps against 322.7 and 78.6 ps), 20 (final database 307.9 and 55.0 ps against 302.7 and 48.3 ps at the tree stage; one leaf split by the ECO stage) and 21, release 1.1 (final database 307.1 and 53.6 ps against 304.3 and 49.9 ps; no clock net split after the tree stage; ``runs/clock_tree.rst``)
   * - P2
     - The tree, global-route and ECO stages repaired hold to 15 ps on top of the constraints' 10 ps of hold uncertainty, a margin that no measurement set. About 1,500 shift paths between registers of one leaf, at 13.5 ps of slack at FF, took a hold cell each, which toggles with its register in functional mode.
     - minor
     - The margins are derived in the specification from measured errors: 8 ps for the tree and global-route stages (99% of hold paths under 40 ps lost at most 7.1 ps to the routed clock in run 19a), and 8 ps for the ECO stage (its reroute took at most 7.4 ps from the paths that it did not repair in run 17). The stages report hold cells on shift and functional paths at the tree stage, the routed database and the final database.
     - runs 20 and 21: in run 21 (release 1.1) hold cells 782 at the tree stage (178 on shift paths), 938 on the routed database (223), 1,066 on the final database (246), against 2,398, 2,683 and 3,073 in run 17; hold +6.4 ps at FF in both modes; the routed clock moved 99% of the hold paths under 40 ps by at most 5.2 ps (run 20: 785, 954, 1,081 and +6.7 ps)
   * - P3
     - The specification runs the datapath west to east under the SRAM row, but release 1.0 left the southwest quarter of the core nearly empty and stacked the pipeline from north to south in the east two thirds, at a placement density of 0.62, while the clk root stands in the southwest corner.
     - minor
     - ``make unit-picture`` draws a database by unit (``runs/placement.rst``). A density of 0.50 spread the datapath westwards but cost 10 to 11% of wire, 17 to 20 ps of clk insertion and 45 to 49 ps of setup after the global-route repair, so 0.62 stays and the specification's floorplan text describes what is placed. Global placement no longer keeps its own buffering, which saved 2,212 cells at the tree stage for 3% more wire.
     - runs 19a to 19d (``runs/placement.rst``), 20 (48,405 placed cells against 53,074) and 21, release 1.1 (48,391)
   * - P4
     - The README gave the workload's power as one figure, 66.9 mW, and the SRAMs' share, while sign-off splits it by group.
     - minor
     - The README gives the split into clock network, sequential, combinational and SRAM power with leakage, and the hold cells' share from the same workload and window (``scripts/power_groups.py`` on sign-off's per-instance report), for release 1.0 and the new database.
     - runs 17, 20 and 21 (``README.md``, Power)
   * - P5
     - The README said that a stage repeats exactly at a fixed thread count, but a repeat of release 1.0 at run 17's 14 threads (run 18) gave a different detailed route.
     - minor
     - The README and the routing record say that every stage up to global routing repeated exactly, while detailed routing did not, with both runs' figures, and take the ``record`` check's 2% as the measure of repeatability from detailed routing on.
     - run 18 (``runs/routing.rst``, ``runs/signoff.rst``)
   * - C7
     - The shift constraints held ``scan_en`` at 1 by case analysis, so its 4.5 ns input budget bounded no path: nothing timed ``scan_en`` to the SE pins of the scan flip-flops or to the test enables of the clock gates, in the source constraints or in the hand-off SDC.
     - serious
     - ``scan_en`` is free in the shift mode, with its budget against each clock. The shift mode's crossing bounds start at the registers, so that they do not cut that budget where ``scan_en`` reaches the other clock's registers. The ECO stage repairs hold on the ``scan_en`` paths, which the functional constraints hold constant. ``scripts/scan_enable_paths.tcl`` reports the worst path to an SE pin and to a test enable at each corner.
     - runs 22 and 23 (``runs/signoff.rst``, eleventh pass)
