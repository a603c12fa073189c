Clock tree
==========

The clock targets are 350 ps of insertion over every sink and 80 ps of skew over each clock's flip-flops, read at the slow corner with the 5% late derate. The SRAM clock pins should arrive about 40 ps before the registers that drive their inputs (R8 of the design review). Each attempt below ran ``flow/cts.tcl`` on the same placed database, and its figures are the stage's own report after the tree, before timing repair, with clock wires estimated on M5.

First tree
----------

In a run before run 3, whose logs were not kept, the stock tree (root buffer at the pin, SLVT buffers, the SRAMs hung on the nearest leaf nets) gave 504.5 ps of insertion and 125 ps of skew, and hold repair then added 7,959 buffers. Moving each clock gate to the centre of its registers and giving it a x4 drive (in the run after it) brought that to:

.. code-block:: text

   cts: clk: insertion 360.4 ps at u_front.u_line_buffer.gen_macro[0].u_sram.u_ram/clk, flop skew 56.2 ps (302.0 to 358.2 ps over 5345 flops)
   cts: clk: SRAM u_front.u_line_buffer.gen_macro[0].u_sram.u_ram clocked 28.2 ps from its 144 launching registers
   cts: cells added: clock 1577, hold 6011, repair 15

The worst clock path showed the cause. Each stage gate clocks up to 805 registers spread along the whole datapath strip, so the tree below a gate ran from the strip's centre back out to both ends, about 140 ps below the gate. The tree builder then delayed every ungated branch to match, with a chain of six delay buffers (about 140 ps) on the register tree. The SRAM clock pins, at 25 fF each, slowed the leaf nets they were hung on, and were still clocked after their launching registers.

Of the 6,011 hold buffers, 3,628 drove a scan input. The shift paths from one scan flop to the next have no logic, and the platform's list of excluded cells also barred the HB delay cells, so each such path took two or three BUFx2 cells.

Attempts
--------

=====================================================  =========  ==========  ================  ==========
Change                                                 insertion  flop skew   SRAM offsets      hold cells
=====================================================  =========  ==========  ================  ==========
gates moved to their registers (first tree above)      360.4 ps   56.2 ps     -7.5 to +28.2 ps  6,011
gates split into groups of at most 128 registers       343.9 ps   63.8 ps     -32.0 to +39.7    not run
split, two-buffer trunk, SRAM buffers, HB cells        353.7 ps   43.9 ps     -52.4 to -33.0    3,818
as above, sink clusters of 30 um, BUFx12f at sinks     373.2 ps   50.9 ps     -35.6 to +56.4    not run
as above but groups of at most 64 registers            362.2 ps   54.9 ps     -45.4 to -21.9    not run
split and SRAM buffers, no trunk                       333.9 ps   58.8 ps     -45.0 to -27.2    not run
=====================================================  =========  ==========  ================  ==========

Splitting the large gates put each copy at the centre of at most 128 registers and took 20 ps off the gated branches. Freeing the HB delay cells for hold repair cut the hold cells from 6,011 to 3,818. A hand-placed trunk of two BUFx16f buffers up the west edge and east to the sinks' centre added about 20 ps, because the tree builder's own upper levels already run from the root buffer at that speed, and the trunk's end became the root of an H-tree that spans the whole die again. Smaller sink clusters and smaller gate groups gave deeper or slower trees. The split without the trunk was kept.

Placement on the track grid
---------------------------

Once the SRAMs moved 0.024 um onto the track grid (``routing.rst``), the whole flow ran again, and the same script gave a much worse tree on the new placement:

.. code-block:: text

   cts: clk: insertion 394.0 ps at u_front.u_stream_control.row[9]$_SDFFE_PP0P_/CLK, flop skew 104.0 ps (290.0 to 394.0 ps over 5345 flops)

Two causes showed in the worst paths. The row counter's registers had landed beside the output stage, 150 um from the rest of the ungated registers, and hung on a leaf buffer whose 80 um of wire took 79 ps after a repeater of 36 ps. Elsewhere the tree builder had padded the short gated branches with up to five delay buffers ahead of their gates, and overshot some of them by 40 ps or more. The SRAM buffers, placed at the SRAMs, also loaded the nets they tapped with their long wires.

=====================================================  =========  ==========
Change on the new placement                            insertion  flop skew
=====================================================  =========  ==========
split and SRAM buffers (as kept above)                 394.0 ps   104.0 ps
SRAM buffers placed at their tap, not at the SRAM      387.1 ps   97.1 ps
leaf nets wider than 30 um split                       390.4 ps   100.3 ps
as above, buffers every 40 um along the tree           387.7 ps   97.1 ps
as above, buffers every 70 um along the tree           383.6 ps   86.1 ps
late leaves tapped earlier                             385.5 ps   95.5 ps
late leaves and 17 late gates tapped earlier           383.1 ps   93.1 ps
=====================================================  =========  ==========

A delay-buffer derate of 0.5 or 0.75 on the late-leaf run gave exactly the same tree as the default. Tapping a late leaf or gate on an earlier net brought its latest register within 9 ps of the mean plus 5 ps when it was measured, but each later tap loads the nets that the earlier ones use, and the row counter's leaf ended where it started. The last row is the tree that went on to routing. Its mean flip-flop arrival is 340.5 ps, so even a perfect balance would leave the insertion delay near the limit of 350 ps. The root of the problem is the distance from the southwest root to the east end (about 240 um), covered by an H-tree that the tree builder sizes from the register count, and the registers spread over the whole die. The next step is to repeat the tapping until it settles, or to build the trunk and the tree's upper levels by script and leave only the leaves to the tree builder.

On the routed database
----------------------

``scripts/clock_report.tcl`` on the routed database of the last pass, with parasitics extracted by the kit's rules at the slow corner:

.. code-block:: text

   clock_report: clk      insertion  390.3 ps (limit 350) FAIL, at u_front.u_stream_control.row[3]$_SDFFE_PP0P_/CLK
   clock_report: clk      skew        96.0 ps (limit 80) FAIL, 5345 flops from 294.3 ps at u_datapath.st06_coherence[18]$_SDFF_PP0_/CLK to 390.3 ps at u_front.u_stream_control.row[3]$_SDFFE_PP0P_/CLK
   clock_report: ring_clk insertion  205.4 ps (limit 350) pass, at u_ring.gen_gain[8].along_value[7]$_DFF_P_/CLK
   clock_report: ring_clk skew        32.3 ps (limit 80) pass, 448 flops from 173.1 ps at u_ring.gen_gain[15].across_value[7]$_DFF_P_/CLK to 205.4 ps at u_ring.gen_gain[8].along_value[7]$_DFF_P_/CLK

The SRAMs are clocked from 39.4 ps before to 21.8 ps after the mean of their launching registers. Routing added 7 ps to the clock-tree stage's estimate, and the row counter's leaf is still the latest sink.

Second power grid and constant-bit RTL
--------------------------------------

Two later passes ran the same clock-tree script. Run 10 (commit a8f956e) had the second power grid (``power_grid.rst``) and buffered input ports, and run 11 (commit 03f50e5) added the RTL change that gives constant carry-save and offset bits no flop. A trial on run 9's placed database also gave the tree builder BUFx16f and BUFx24 buffers.

=====================================================  =========  ==========  ================
Tree (stage report before repair)                      insertion  flop skew   SRAM offsets
=====================================================  =========  ==========  ================
run 9 placement, as kept above                         383.1 ps   93.1 ps     -48.2 to +7.6
run 9 placement, BUFx16f and BUFx24 added              374.2 ps   80.9 ps     -47.6 to +30.0
run 10                                                 414.6 ps   112.7 ps    -41.2 to -17.1
run 11                                                 352.1 ps   83.7 ps     -42.6 to -8.2
=====================================================  =========  ==========  ================

The larger buffers took 9 ps off the insertion delay but clocked two SRAMs 19 and 30 ps after their launching registers, so they were not kept. In run 10 the row counter's registers again sat at the east edge (x of 235 to 241 um), with their own increment logic beside them, and set the insertion delay at 414.6 ps. In run 11 they did not, and the latest sink is a stage-3 register at 352.1 ps. The spread between runs comes from where placement puts a few small ungated clusters, which the script does not control.

On the final database of run 11, after the ECO stage, ``scripts/clock_report.tcl`` gives:

.. code-block:: text

   clock_report: clk      insertion  360.7 ps (limit 350) FAIL, at u_datapath.st03_maximum[5]$_DFF_P_/CLK
   clock_report: clk      skew        99.8 ps (limit 80) FAIL, 5345 flops from 260.9 ps at u_datapath.st05_pair_sum[53]$_DFF_P_/CLK to 360.7 ps at u_datapath.st03_maximum[5]$_DFF_P_/CLK
   clock_report: ring_clk insertion  233.9 ps (limit 350) pass, at u_ring.gen_gain[7].along_value[6]$_DFF_P_/CLK
   clock_report: ring_clk skew        45.4 ps (limit 80) pass, 448 flops from 188.4 ps at u_ring.overshoot[6]$_DFF_P_/CLK to 233.9 ps at u_ring.gen_gain[7].along_value[6]$_DFF_P_/CLK

Routing and the ECO stage added 8.6 ps to the latest sink and 16 ps to the skew over the stage's estimate, and the SRAMs are clocked 21 to 57 ps before the mean of their launching registers (first ECO round). The leaf splits of the ECO stage run after the tree is balanced, so the tree stage should split every register-driving clock net itself, and the next step is still to build the upper levels by script so that the ungated clusters do not set the insertion delay.

Window balancing and upper-layer clock routing
----------------------------------------------

Run 12 (commit 7b4412b) changed the tree stage in three ways, each tried first on the placed database of run 11 with the stage stopped before timing repair (4 threads):

- Every tree net whose loads are registers alone and that spans more than 30 um is split in the tree stage (39 nets with 49 more buffers), not only the tree builder's leaf nets (14 in run 11). In run 11 the ECO stage had split 33 such nets after the tree was balanced.
- Each clock gate's registers and each ungated leaf's registers form a group. A group outside a window of 275 to 335 ps moves, through a buffer of its own, to the ungated tree net that brings it 10 ps inside, in passes until no group is outside, before and after the SRAM taps. The window leaves 15 ps under the insertion limit and 20 ps under the skew limit, since routing widened run 11's tree by 8.6 ps at the late end and 7.5 ps at the early end. A move stands when the group lands inside the window or nearer its aim, and buffers left without load are removed.
- A tap that lands more than 5 ps off tries four more nets with its error folded into the prediction. The SRAM taps had landed 5 to 16 ps late.

=====================================================  =========  ==========  ================
Tree stage on run 11's placed database                 insertion  flop skew   SRAM offsets
=====================================================  =========  ==========  ================
run 11 as routed (late groups past mean + 20 ps)       352.1 ps   83.7 ps     -42.6 to -8.2
window balancing, one round, kept if nearer the aim    336.5 ps   59.3 ps     -36.2 to -23.5
as above, without -balance_levels                      same       same        stopped early
as above, -delay_buffer_derate 0.0                     same       same        stopped early
window balancing, second round of taps (kept)          337.5 ps   60.3 ps     -47.5 to -28.5
=====================================================  =========  ==========  ================

Without ``-balance_levels``, and with a delay-buffer derate of 0, the stage's log was the same as the row above it up to the end of the first balancing pass, when the runs were stopped. The tree builder's options for level balancing and delay buffers changed nothing on this design, as the derates of 0.5 and 0.75 had not before.

The final DEF of run 11 showed why routing had added so much: the clk trunk, from the root buffer to the tree's first branch, ran 66 um on M2 and the rest on M2 and M3, whose resistance is 2.4 and 1.9 times M5's, while the stage estimates clock wires on M5. Global routing of the kept tree (before repair) with its parasitics estimated from the route gave:

=====================================================  =========  ==========  ==========
Clock routing layers, global route parasitics          clk ins.   clk skew    overflow
=====================================================  =========  ==========  ==========
M2 to M7 (as in run 11)                                409.0 ps   89.3 ps     0
M4 to M7 (kept)                                        362.3 ps   69.7 ps     0
=====================================================  =========  ==========  ==========

Global-route parasitics read higher than extraction after detailed routing (run 11 went from 352.1 ps at the tree stage to 360.7 ps extracted), so the rows compare the two layer ranges and do not predict the final figures.

Run 12, on the routed database
------------------------------

Run 12 built the design from an empty build folder with ``make signoff`` at commit 7b4412b. Its tree stage gave the same figures as the trial above (337.5 ps, 60.3 ps, SRAMs 28.5 to 47.5 ps early), and detailed routing ended with 0 markers. The ECO stage found nothing to fix and copied the routed database through. ``scripts/clock_report.tcl`` on that final database:

.. code-block:: text

   clock_report: clk      insertion  315.1 ps (limit 350) pass, at u_datapath.st04_pair_sum[254]$_DFF_P_/CLK
   clock_report: clk      skew        60.6 ps (limit 80) pass, 5345 flops from 254.6 ps at u_front.u_line_buffer.active_select[1]$_DFFE_PP_/CLK to 315.1 ps at u_datapath.st04_pair_sum[254]$_DFF_P_/CLK
   clock_report: ring_clk insertion  229.5 ps (limit 350) pass, at u_ring.gen_error_sync[2].u_sync.sync_stage[1]$_DFF_P_/CLK
   clock_report: ring_clk skew        50.5 ps (limit 80) pass, 448 flops from 179.0 ps at u_ring.gen_coefficient[0].along_value[1]$_DFF_P_/CLK to 229.5 ps at u_ring.gen_error_sync[2].u_sync.sync_stage[1]$_DFF_P_/CLK

The SRAMs were clocked 28.9 to 51.9 ps before the mean of their launching registers. With clocks on M4 to M7 the routed tree came out 22 ps faster than the stage's M5 estimate, where run 11's came out 8.6 ps slower; the trunk from the root buffer now runs on M4 and M5 (82.5 um and 28.8 um for ``clk_root``).

Routing clocks above M3 has a cost at the leaves. ``signoff`` failed that database on clock slew at the typical corner: six packing registers reached 61.1 ps (limit 60), on a net of 18 sinks only 13.7 um wide that was routed with 88 um of wire, 36 um of it on M6 (64.5 ps at the slow corner). A gated net of the line buffer's hold registers reached 57.3 ps. The ECO stage of commit d61e22c splits every register clock net with a sink over 55 ps at the slow corner, and split these two.

The first ECO round split them after its hold repair, and sign-off then failed one shift path from a packing register on the split net, by 0.072 ps at the fast corner, because the repair had seen that register's clock before the split made it earlier. With the splits ahead of the repair (commit 5333ee2), the ECO stage's own report after the reroute gives setup +6.7 ps at SS and hold +9.4 ps at FF, and ``scripts/clock_report.tcl`` on the final database:

.. code-block:: text

   clock_report: clk      insertion  315.4 ps (limit 350) pass, at u_datapath.st04_pair_sum[254]$_DFF_P_/CLK
   clock_report: clk      skew        61.8 ps (limit 80) pass, 5345 flops from 253.6 ps at u_front.u_line_buffer.active_select[1]$_DFFE_PP_/CLK to 315.4 ps at u_datapath.st04_pair_sum[254]$_DFF_P_/CLK
   clock_report: ring_clk insertion  229.6 ps (limit 350) pass, at u_ring.gen_error_sync[2].u_sync.sync_stage[0]$_DFF_P_/CLK
   clock_report: ring_clk skew        51.0 ps (limit 80) pass, 448 flops from 178.6 ps at u_ring.gen_coefficient[0].along_value[1]$_DFF_P_/CLK to 229.6 ps at u_ring.gen_error_sync[2].u_sync.sync_stage[0]$_DFF_P_/CLK
   clock_report: every clock within its limits

The SRAMs are clocked 28.9 to 51.8 ps before the mean of their launching registers. Both clocks meet their targets, and the two pending items were closed.

Weaknesses that remain: the window gives 34.6 ps of room under the insertion limit and 18.2 ps under the skew limit on this database, but the balancing works on the stage's M5 estimate, which routing on M4 to M7 beat by 22 ps here and which may differ on another placement; the leaf nets routed on M4 to M7 can wander (88 um of wire for a net 13.7 um wide), which the ECO stage meets by splitting; and the line buffer's gated trees keep up to 34 ps of spread inside one group, which moving the group as a whole does not reduce.

Clock wire estimate matched to extraction
-----------------------------------------

The tree stage estimates clock wires from one resistance and one capacitance a micron. On run 12's final database, the placement estimate of every ``clk`` register's arrival was set against the arrival with the extracted SPEF of ``scripts/clock_report.tcl`` (slow corner, same session), for several wire values:

=============================================  =========  ==========  ===================  ================
Clock wire estimate (ohm/um, fF/um)            clk ins.   clk skew    error mean (spread)  error extremes
=============================================  =========  ==========  ===================  ================
extraction of the routed tree                  315.4 ps   61.8 ps     n/a                  n/a
M5 layer values, 19.3 and 0.172 (run 12)       337.6 ps   60.3 ps     +22.0 ps (3.0 ps)    37.7 ps
M4 layer values                                347.6 ps   60.4 ps     +32.1 ps (3.4 ps)    46.7 ps
M6 layer values                                319.2 ps   63.8 ps     +1.9 ps (4.1 ps)     28.3 ps
M7 layer values                                307.5 ps   61.1 ps     -8.8 ps (4.8 ps)     29.1 ps
19.3 and 0.133                                 310.2 ps   55.9 ps     -3.8 ps (3.6 ps)     -18.6 / +24.3 ps
19.0 and 0.140                                 318.7 ps   58.0 ps     +3.8 ps (3.4 ps)     28.9 ps
=============================================  =========  ==========  ===================  ================

The error is the estimate minus the extracted arrival, per register, and its spread is one standard deviation. Routed clock wire on M4 to M7 under the tree's spacing rule carries less capacitance than the layer value, while its resistance stays near M5's. Commit 42a5d61 builds and balances the tree with 19.3 ohm and 0.137 fF a micron, between the two last rows. The registers that the estimate misses most are a line-buffer hold register that the extraction clocks 18.6 ps later (a leaf net that wandered in routing) and an SRAM clock pin clocked 24.3 ps earlier. For them the balancing window moved to 270 to 325 ps, 25 ps inside both limits.

Scan order by leaf
------------------

Run 12's tree stage added 3,628 hold cells, and 2,430 of them ended only at scan inputs, on shift paths between registers of different tree leaves, because the stitch stage orders each chain as a serpentine of the placement. Commit 42a5d61 orders the chains again in the tree stage, after balancing and before timing repair (``flow/scan_order.tcl``): the leaves of each clock in a serpentine of their centres, the registers of a leaf together, the clk chains cut to 763 and 764 flops, synchronizers whole. Buffers left driving nothing are then removed, which took the tree builder's dummy loads along with the old shift-path buffers (see run 14 below).

The tree stage of commit 42a5d61 on run 12's placed database (run 13a, 4 threads):

========================================  ======================  ===================
Tree stage, run 12's placement            run 12 (7b4412b)        run 13a (42a5d61)
========================================  ======================  ===================
clk insertion, skew (stage estimate)      337.5 ps, 60.3 ps       319.5 ps, 53.8 ps
ring_clk insertion, skew                  244.4 ps, 55.6 ps       215.5 ps, 43.7 ps
groups moved by balancing                 11                      10
hold cells, scan shift / functional       3,628 (2,430 / 1,198)   2,393 (1,550 / 843)
cells without taps                        53,556                  52,137
hold WNS at FF after repair               -10.1 ps                +14.8 ps
========================================  ======================  ===================

Of the 5,781 shift paths after the new order, 5,023 launch and capture on one leaf, and 1,501 of those still took a hold cell. Their slack before repair is about 13.5 ps at FF (clock-to-QN 28.7 ps against 4.9 ps of hold time and 10 ps of uncertainty), under the repair's 15 ps margin, so one cell each. The margin stays, since it also covers what routing changes on the clock.

Run 14, tree stage against the routed tree
------------------------------------------

Run 14 (``make signoff`` at e3f04d6) built the tree of run 13a. The tree stage's own report, on its estimate, and ``scripts/clock_report.tcl`` on the final database, with extracted parasitics, both at SS:

=====================================  ==================  ========================
Figure                                 tree stage          final database
=====================================  ==================  ========================
clk insertion                          319.5 ps            320.9 ps
clk flip-flop skew                     53.8 ps             60.8 ps
ring_clk insertion                     215.5 ps            223.7 ps
ring_clk flip-flop skew                43.7 ps             54.1 ps
SRAMs ahead of their launching regs    7.7 to 44.3 ps      22.1 to 56.5 ps
=====================================  ==================  ========================

The clk insertion delay now lands within 1.4 ps of the stage's estimate, where run 12's came out 22 ps under it. The skews grew by 7 and 10 ps, from single registers that routing moves: the latest clk register on the final database is a line-buffer hold register, as in the comparison on run 12. ``signoff`` measured a clock latency of 272.9 ps, a skew of 56.8 ps and a clock slew of 53.5 ps (limit 60) on the same database.

The ECO stage still split seven clock nets. One had a sink at 66.1 ps of slew at SS (the packing registers' net, 13.7 um wide, as in run 12). The other six were leaf nets 30 to 92 um wide, which the tree stage's split should have taken. The tree stage skips a net whose loads include a buffer, and the tree builder had hung dummy loads (``clkload*``, BUFx4 and BUFx8) on them. The scan restitch then removed those dummy loads as buffers that drive nothing: 160 of the 162 buffers that its report counts as removed from the old shift paths were dummy loads, and 2 were shift-path buffers. With the loads gone, the ECO stage's split took the nets. The tree's figures above were measured after the removal. The restitch must leave the tree builder's cells alone, and the tree stage's split should look past dummy loads. Neither is changed in this pass, because run 15 repeats run 14's flow up to the ECO stage.

Runs 16 and 17, dummy loads kept
--------------------------------

From 47baa12 the scan restitch leaves every buffer whose input is a clock net, so the tree builder's dummy loads stay: the tree stage removed 2 buffers of the old shift paths instead of 162, and kept 52,302 cells without taps against 52,137. The tree stage's figures moved by tenths of a ps (clk 319.7 ps and 53.5 ps, ring_clk 215.5 ps and 43.4 ps). The ECO stage split two clock nets in runs 16 and 17 instead of seven: the packing registers' net, 13.7 um wide, for a sink at 63.2 ps of slew at SS, and a stage-8 leaf (``clknet_3_7_0_u_datapath.clock_st08``) of exactly 30.0 um.

The tree stage's estimate against ``scripts/clock_report.tcl`` on run 17's final database, both at SS:

=====================================  ==================  ========================
Figure                                 tree stage          final database
=====================================  ==================  ========================
clk insertion                          319.7 ps            337.5 ps
clk flip-flop skew                     53.5 ps             77.1 ps
ring_clk insertion                     215.5 ps            224.0 ps
ring_clk flip-flop skew                43.4 ps             56.0 ps
SRAMs ahead of their launching regs    7.9 to 44.4 ps      26.5 to 70.5 ps
=====================================  ==================  ========================

Both clocks pass the clock report's limits (350 ps and 80 ps), but the clk tree came out 17.8 ps later and 23.6 ps wider than the estimate, where run 14's matched it within 1.4 ps. The latest register is a line-buffer hold register (``gen_side[1].hold_register[91]``), as in runs 12 and 14, and the earliest a queued-line register at 260.4 ps. ``signoff`` measured a clock latency of 276.2 ps, a skew of 72.3 ps and a clock slew of 52.0 ps on the same database. The cause of the later hold registers was not traced in this pass, so the first item of the closure stays open.

Why run 17's routed tree came out later than run 14's
-----------------------------------------------------

Runs 14 and 17 built the same clk tree: the same buffers in the same places, and, on the final databases, the same routes to within 2% of length on the nets above the latest register (``gen_side[1].hold_register[91]``). Its clock path differs in the extracted capacitance of the wires alone, traced net by net on both final databases with ``scripts/clock_report.tcl``'s extraction:

=========================================  =============  =============  ==================  ==================
Net on the path                            Wire, run 14   Wire, run 17   Wire cap, run 14    Wire cap, run 17
=========================================  =============  =============  ==================  ==================
``clknet_1_0_0_clk_root`` (M4 to M6)       131.1 um       133.5 um       21.05 fF            26.22 fF
``clknet_leaf_11_clk_root`` (M4 to M6)     162.5 um       168.0 um       17.44 fF            21.98 fF
=========================================  =============  =============  ==================  ==================

The slew at the end of the first net rose from 73.9 to 95.7 ps, and the register's clock arrived 8.8 ps later after that net, 13.6 ps after the next and 17.1 ps in all. Neither net had the tree builder's spacing rule. The extra capacitance comes from signal wires that detailed routing laid next to the clock wires, which changes from run to run. Over every clock net whose route kept its length to within 2% between the two runs, the extracted capacitance of the 154 nets at the default spacing changed by -25% to +40% (5% to 95%: -10% to +17%), while that of the 51 nets at the tree builder's double spacing changed by -4% to +11%. Per micron of routed wire, nets at double spacing carried 0.121 fF and the others 0.154 fF in run 17.

So the estimate could only match the routed tree on average. Run 14's detailed route happened to place fewer signal wires beside the late branch than run 17's. The fix is to give every clk net the double-spacing rule on M4 to M7, and to estimate the clock wires with the capacitance that such nets carry.

Release 1.1 trials: double spacing, dummy loads and the window
--------------------------------------------------------------

Run 19a built the tree on run 17's placement with every clock net at double spacing on M4 to M7 and the estimate's capacitance scaled to 0.112 fF/um, then routed it. Its first global route passed, but the incremental route after repair failed with GRT-0116, on three gcells with an overflow of 1 or 2 tracks beside the ring node, where the 32 gated ``gen_gain`` trees of ring_clk meet. With the rule kept to the clk nets (956 of 1,179 clock nets), global and detailed routing passed. ``scripts/clock_report.tcl`` on the routed database against the tree stage's own figures, at SS:

==========================  ==================  ==================
Figure                      Tree stage          Routed, extracted
==========================  ==================  ==================
clk insertion               322.7 ps            323.5 ps
clk flip-flop skew          78.6 ps             78.1 ps
ring_clk insertion          210.0 ps            217.8 ps
ring_clk flip-flop skew     35.0 ps             42.0 ps
==========================  ==================  ==================

``scripts/clock_arrivals.tcl`` wrote every register's clock arrival on the tree stage's estimate and on the routed extraction, and ``scripts/clock_arrival_error.py`` compared them:

================================================  ===============  ===============
Figure, FF                                        Run 17           Run 19a
================================================  ===============  ===============
Register error, mean (extracted - estimate)       +5.8 ps          +6.4 ps
Register error, spread (sd)                       5.7 ps           2.8 ps
Register error, range                             -8.0 to +31.8    -8.1 to +19.3
Hold paths under 40 ps, clock change, 1%          -15.8 ps         -7.1 ps
Hold paths under 40 ps, clock change, worst       -31.4 ps         -14.3 ps
================================================  ===============  ===============

Run 17's figures compare its tree stage with its final database. The spread and the tail halved. At SS the mean error was +5.7 ps, so the estimate's capacitance was raised to 0.117 fF/um. The tree stage's and the ECO stage's hold margins are derived from these figures in ``flow/settings.tcl`` and in the specification. Between run 17's routed and final databases the clock moved the hold slack of paths under 40 ps by at most 1.9 ps, apart from the registers on the two nets that its ECO stage split (-13.9 ps).

The clk skew of 78 ps in run 19a came from leaf nets that the balance passes never saw. A leaf net with one of the tree builder's dummy loads (``clkload*``) is no register group, so it is neither balanced nor split: the earliest registers (``active_select``, 244.1 ps) hung on such a net, and a leaf of line-buffer hold registers kept a sink slew of 78.4 ps because its dummy load sat 40 um away beside its buffer. Without dummy loads (``-dont_use_dummy_load``, run 19e on run 19c's placement) the stage's clk skew fell to 48.6 ps, with 1,109 clock cells against 1,566, and every sink slew stayed under 42.3 ps. The first balance pass then moved 37 groups up into the window of 270 to 325 ps, because the new estimate puts the tree about 20 ps earlier. Run 19f lowered the window to 250 to 305 ps on the same placement:

==================================  ===============  ===============
Figure, tree stage                  Run 19e          Run 19f
==================================  ===============  ===============
Groups moved, first pass            37               5
clk insertion / skew                318.7 / 48.6 ps  302.6 / 46.9 ps
Clock cells                         1,109            1,077
Hold cells (5 ps margin)            939              624
Cells without taps                  48,170           47,716
==================================  ===============  ===============

The difference in hold cells is mostly the SRAM of slot 0, whose own clock buffer landed 54.6 ps after its target in run 19e and 36.1 ps after it in run 19f, so that its inputs need hold cells. The SRAM of slot 0 is far from every tree net that could clock it early enough, in release 1.0 too (29.1 ps late in run 17).

Run 20, tree stage against the final database
---------------------------------------------

Run 20 built the tree of commit 8799e76 (clk nets at double spacing, 0.117 fF/um, no dummy loads, the window at 250 to 305 ps) on the placement without the placer's buffers. The tree stage's own report and ``scripts/clock_report.tcl`` on the final database, both at SS:

=====================================  ==================  ========================
Figure                                 Tree stage          Final database
=====================================  ==================  ========================
clk insertion                          302.7 ps            307.9 ps
clk flip-flop skew                     48.3 ps             55.0 ps
ring_clk insertion                     209.2 ps            216.1 ps
ring_clk flip-flop skew                26.5 ps             28.7 ps
SRAMs ahead of their launching regs    2.6 to 41.8 ps      9.8 to 54.5 ps
=====================================  ==================  ========================

Per register (``scripts/clock_arrival_error.py``), the final database's clk arrivals lay +1.0 ps from the estimate on average at SS, with 3.4 ps of spread (run 17: +3.6 ps and 6.5 ps). At FF, the clock moved the hold slack of 99% of the paths under 40 ps by less than 5.5 ps, and by 13.2 ps at worst, within the 8 ps margin on the 99%. The largest single error was +18.1 ps, on the eight ``active_select`` registers of the line buffer, and the latest register moved from a line-buffer hold register (302.7 ps) to a stage-3 register (307.9 ps). The insertion is 5.2 ps and the skew 6.7 ps over the tree stage's, just outside the release's 5 ps. The ``active_select`` error enters on ``clknet_2_1__leaf_clk_root_regs``, a branch net from a buffer at (83, 80) um to seven leaf buffers, two of them about 40 um to the east. Routed with 115 um of M4 and M5 wire over a bounding box of 74 um, it carried 13.0 fF (0.113 fF/um, as estimated), but its far sink read 243.9 ps and 59.3 ps of slew against 232.7 and 22.5 ps on the estimate, and the next leaf added 7 ps more for that slew. So the error is the routed length and resistance of one branch net with two far loads, not the capacitance per micron. The fix, such as splitting branch nets with far loads as the leaves are split, was not tried in this pass.

The ECO stage split one clock net, a leaf of four line-buffer hold registers 14.3 um wide, whose sink read 71.2 ps of slew at SS after detailed routing laid 87 um of M2 and M3 wire for it (42.3 ps was the largest sink slew at the tree stage). The M4 to M7 range for clock nets binds the global route's guides, but detailed routing put 9,882 um of the 19,341 um of clock wire in run 20's routed database on M2 and M3, near the registers, and the spacing rule covers M4 to M7 only. The net's four registers span 14.3 um, but its buffer stood about 40 um west of them, at (83, 73) um against (119 to 130, 64 to 68) um, where the tree builder had put it: the tree stage moves a leaf buffer to the centre of its registers only when it splits the net, and the span test looks at the registers alone. On run 20's tree-stage database, 18 of the 776 leaf nets whose loads are registers alone had their buffer more than 15 um from their registers' centre, four of them 48 to 57 um, all four in the line buffer's gated trees. Measuring the span from the buffer, or moving every leaf buffer to its registers before the balance passes, would have caught the net that the ECO stage split. Neither was tried in this pass.

Where run 20's routed tree departs from the estimate
----------------------------------------------------

Every pin on a clock net was timed at SS on run 20's tree-stage database (placement estimate, the stage's clock wire RC) and on its final database (the clock report's extraction). For each load of each net, the wire error is the load's arrival error less its driver's. Binned by the load's slew on the estimate (the largest over the net's loads):

==========================  =====  ====================  ===============
Load slew on the estimate   Nets   Wire error, mean      Wire error, max
==========================  =====  ====================  ===============
under 10 ps                 120    +0.18 ps              +1.3 ps
10 to 20 ps                 903    +0.52 ps              +5.9 ps
20 to 30 ps                 70     +1.64 ps              +14.5 ps
30 to 40 ps                 23     +2.00 ps              +10.3 ps
40 to 50 ps                 19     +3.79 ps              +13.0 ps
50 to 60 ps                 7      +3.78 ps              +7.0 ps
60 ps and over              7      -1.6 ps               +3.4 ps
==========================  =====  ====================  ===============

The nets with the largest errors are branch nets whose loads are other tree buffers: the top nets of the gated stage-3 and stage-4 trees (16 loads each, 40 to 59 ps on the estimate and 46 to 70 ps routed, +5 to +13 ps), ``clknet_2_1__leaf_clk_root_regs`` (+14.5 ps, above), two branch nets of the line buffer's hold gates (+10 ps) and ``clknet_2_0__leaf_clk_root_regs`` (+7 ps). Their routes are 1.06 to 1.64 times the half-perimeter of their pins, M4 and M5 for the most part. Leaf nets carry little: 94% of the leaf wire is M2 and M3, yet a leaf's error does not follow its length (correlation 0.08), and leaves of 10 to 30 um have +1.3 to +1.6 ps of error on average. Global-route parasitics of the same tree-stage database predicted the routed arrivals worse than the placement estimate (spread 5.1 against 3.1 ps, every arrival about 46 ps late, since global routing uses the platform's per-layer RC without the spacing rule), so the tree stage keeps its placement estimate.

Trials 21a and 21b
------------------

Both ran ``flow/cts.tcl`` and ``flow/global_route.tcl`` on run 20's placed database, at 7 threads each, side by side. Run 21a moves every leaf buffer that stands more than 10 um from its registers' centre to that centre (32 buffers). Run 21b also halves each branch net of four loads or more whose load slew exceeds 40 ps on the estimate, along the longer side of its loads' box, with each half on a copy of the buffer at the half's centre (19 nets in two passes, 17 in the first).

========================================  ==================  ==================  ==================
Figure                                    Run 20              Run 21a             Run 21b
========================================  ==================  ==================  ==================
clk insertion / skew, tree stage          302.7 / 48.3 ps     302.7 / 48.3 ps     304.3 / 52.0 ps
Latest register                           line-buffer hold    line-buffer hold    window (st02)
Largest clock sink slew, SS               42.3 ps             21.0 ps             21.0 ps
Clock cells at the tree stage             1,075               1,076               1,093
Hold cells at the tree stage (shift)      785 (179)           790 (174)           830 (159)
Repair cells at the tree stage            109                 106                 208
Tree stage after repair, setup / hold     -0.7 ps / +7.9 ps   -0.8 ps / +7.9 ps   -1.3 ps / +7.8 ps
Global route before repair, hold FF       -30.0 ps            -18.3 ps            -16.8 ps
Global route after repair, setup SS       -2.6 ps, TNS -20.8  -3.4 ps, TNS -20.8  -11.1 ps, TNS -91.4
Global route after repair, hold FF        -4.0 ps             +7.3 ps             +4.9 ps
Global route repair cells                 394                 382                 351
========================================  ==================  ==================  ==================

Run 21a kept the tree's figures, halved the largest sink slew and left global routing's hold met after its repair. Run 21b made the branch nets faster without the balance passes moving any group, so the tree grew 3.7 ps wider, its latest register moved to the window's stage-2 registers (whose run 20 error was +8.2 ps), and global routing ended 8 ps worse in setup. Commit 07871a8 took run 21a's change.

Run 21, release 1.1: tree stage against the final database
----------------------------------------------------------

Run 21 built the tree of commit 07871a8 in one piece with the rest of the flow. The tree stage moved 35 leaf buffers to their registers' centre and split 55 register nets; the balance passes moved one group in each of the first two passes. The tree stage's own report and ``scripts/clock_report.tcl`` on the final database, both at SS:

=====================================  ==================  ========================  ===============
Figure                                 Tree stage          Final database            Change
=====================================  ==================  ========================  ===============
clk insertion                          304.3 ps            307.1 ps                  +2.8 ps
clk flip-flop skew                     49.9 ps             53.6 ps                   +3.7 ps
ring_clk insertion                     209.2 ps            215.8 ps                  +6.6 ps
ring_clk flip-flop skew                26.5 ps             28.7 ps                   +2.2 ps
SRAMs ahead of their launching regs    3.8 to 41.6 ps      9.8 to 56.6 ps
Largest clock sink slew, SS            21.0 ps             n/a
Clock nets split by the ECO stage      n/a                 0
=====================================  ==================  ========================  ===============

The latest register is a line-buffer hold register at both points (``gen_side[1].hold_register[43]`` at the tree stage, ``gen_side[1].hold_register[108]`` on the final database, which the tree stage put at 294.5 ps), and the earliest ``ram_read[5]`` at both. ``signoff`` measured a clock slew of 21.2 ps at TT, against 36.5 ps in run 20. Per register (``scripts/clock_arrivals.tcl`` on the tree-stage database's estimate and on sign-off's extraction of the final database, compared by ``scripts/clock_arrival_error.py``):

==================================================  ===============  ===============
Figure                                              Run 20           Run 21
==================================================  ===============  ===============
Register error at SS, mean and spread (sd)          +1.0 / 3.4 ps    +0.9 / 3.0 ps
Register error at SS, range                         -17.1 to +18.1   -18.5 to +12.7
Register error at FF, mean and spread (sd)          +3.1 / 3.1 ps    +3.0 / 2.8 ps
Hold paths under 40 ps at FF, clock change, 1%      -5.5 ps          -5.2 ps
Hold paths under 40 ps at FF, clock change, worst   -13.2 ps         -14.0 ps
==================================================  ===============  ===============

The -18.5 ps register is the SRAM of slot 1, clocked earlier than the tree stage estimated. The largest errors among the flip-flops are still on the branch nets that the table above names: the latest register came out 12.6 ps after the tree stage's figure for it, on the line buffer's gated hold tree, and the stage-3 pair-sum registers 3.7 ps after on average and 9.7 ps at most. At FF the hold paths under 40 ps lost at most 5.2 ps on 99% of them, inside the 8 ps margin of the tree and global-route stages. The worst, -14.0 ps, is a stream-control register into a line-buffer hold register, at 28.8 ps of slack on the estimate.

Trial 21b routed
----------------

After release 1.1's run had ended, trial 21b's global-route database was routed in detail at 14 threads with ``flow/route.tcl`` (0 markers, no antenna violation, setup -6.6 ps at SS and hold -0.7 ps at FF on the extraction, against -24.6 and +1.7 ps in run 21). ``scripts/clock_arrivals.tcl`` on its tree-stage estimate and its routed extraction, against the same figures of run 21, both before the ECO stage and at SS, over the clk flip-flops:

==========================================  ==================  ==================
Figure, routed database against the stage   Run 21              Run 21b
==========================================  ==================  ==================
clk insertion, stage and routed             304.3 / 307.4 ps    304.3 / 306.3 ps
clk flip-flop skew, stage and routed        49.9 / 53.2 ps      52.0 / 56.8 ps
Register error, mean and spread (sd)        +0.3 / 2.6 ps       +2.2 / 3.7 ps
Register error, range                       -7.0 to +13.0 ps    -8.1 to +10.6 ps
Latest register                             line-buffer hold    window (st02)
==========================================  ==================  ==================

Halving the slow branch nets took 2.4 ps off the largest register error but raised the mean error by 1.9 ps and the spread by 1.1 ps, and the routed skew ended 4.8 ps over the stage's, against 3.3 ps in run 21. It is no better measure of the routed tree, so it stays out of the flow. Its better setup after detailed routing comes from a different tree and repair, and was not traced.

Trial 21c: a longer reach for the SRAM taps
-------------------------------------------

The SRAM of slot 0 stands at the west end of the row, where no ungated tree net within the taps' reach of 60 um is early enough: in run 21 its own buffer landed 34.1 ps after its target, and the SRAM was clocked only 3.8 ps ahead of its launching registers at the tree stage (9.8 ps on the final database, against about 40 ps in the specification). Trial 21c ran the tree stage of 07871a8 on run 21's placed database at 14 threads, with the reach raised to 150 um for the SRAM taps and the last balance pass:

==========================================  ==================  ==================
Figure, tree stage                          Run 21              Run 21c
==========================================  ==================  ==================
SRAM of slot 0, tap against its target      +34.1 ps            +28.2 ps
SRAM of slot 0, ahead of its registers      3.8 ps              13.4 ps
clk insertion / skew                        304.3 / 49.9 ps     300.4 / 45.9 ps
Hold cells (shift)                          782 (178)           768 (176)
After repair, setup SS / hold FF            -0.7 / +8.0 ps      -0.3 / +5.0 ps
==========================================  ==================  ==================

The tap took a net 77.6 um away, whose wire ate most of what the earlier net gave, and the SRAM of slot 1 moved to a net 80.4 um away. The slot-0 SRAM stays 27 ps short of its lead, so the longer reach is not the fix; a branch of its own from the trunk, with delay cells to set its arrival, is the next step. Not routed, and not in the flow.
