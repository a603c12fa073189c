Design review
=============

The plan was reviewed against the requirements alone. Each finding below came with a concrete failing case. The specification includes every fix, and the last column names the testbench run (``+test=NAME``) or flow run that covers it. Findings R1 to R13 are from the review of the architecture, S1 to S4 from a second review of the plan, and C1 to C4 from a reading of the layout flow and its run records after run 12.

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
     - The tree stage estimates clock wires with M5's resistance and the capacitance that matches the extraction of routed clock nets (0.137 fF/um), and balances into 270 to 325 ps. In run 14 the stage's clk insertion came within 1.4 ps of the routed tree's (319.5 against 320.9 ps), and the skew within 7 ps. The ECO stage still split seven clock nets there, six of them because the scan restitch had removed the tree builder's dummy loads from them, which stays open. The clock nets keep their layer range (M4 to M7) and the tree's spacing rule. A global route of the clock nets alone ahead of the rest (``set_nets_to_route``) and guides that keep leaf nets off the SRAMs were not tried, and stay open.
     - runs 13a, 14 and 15 (tree stage against the routed clock report, ``runs/clock_tree.rst``)
   * - C2
     - Run 12's tree stage added 3,628 hold cells, 2,430 of them on scan shift paths between registers of different tree leaves, because each chain was a placement serpentine.
     - minor
     - The tree stage orders each chain by tree leaf before hold repair, with the clk chains within one flop of each other. Hold cells at the tree stage fell to 2,393 (1,550 on shift paths) on the same placement, and on the final database of run 14 to 3,007 against run 12's 3,960.
     - runs 13a, 14 and 15, scan shift simulation on every chain
   * - C3
     - ORIENTATIONS was kept at 8 against an estimate that 6 would land nearer 50,000 cells, from a count at 6 that was scaled, not laid out.
     - minor
     - Counts 6 and 8 were laid out through the tree and hold repair with the same scripts. Count 8 is expected 2,586 cells over the plan and 6 3,118 under, so 8 stays. Run 14 ended at 52,846 cells.
     - runs 13a and 13b (``runs/orientations.rst``)
   * - C4
     - The README cited a proof for one surviving mutant that the repository neither holds nor runs.
     - minor
     - The README gives the argument as reasoning, beside the random runs against the model.
     - none (a document fix)
