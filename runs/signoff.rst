Sign-off
========

First full pass
---------------

The final database of run 9 (routed database copied through the ECO stage, ``routing.rst``) and its GDS were first judged by ``signoff`` in four runs side by side, one for each group of checks (``--only timing,layout``, ``logic``, ``decks`` and ``function,project``), and then by a whole run with ``--record`` at ``-j 14`` (about 8 minutes), which wrote ``runs/signoff.csv``. The whole run passed 23 checks, found the same failures as the group runs, and failed ``record`` only because its pending row then had nothing under it. With that row removed, a second whole run gave:

.. code-block:: text

   SIGNOFF OPEN shp (not signed off): 23 passed; open: rtl, ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The group results:

=============  ========  ====================================================================
Group          Result    Failing items
=============  ========  ====================================================================
function       pass      bench, coverage, mutants and gatesim on both netlists pass
project        pass      ``record`` not applicable once runs/signoff.csv holds the figures
logic          fail      ``rtl``: 272 of 5,975 registers' next states differ from the RTL
timing         fail      ``slack``, ``electrical``
layout         fail      ``ir``
decks          fail      ``drc``: 62 markers of M6.W.2; ``lvs`` passes
=============  ========  ====================================================================

Lines from the reports:

.. code-block:: text

   FAIL  slack        35 of 42 items passed, 305 s
         fail setup/func/SS: -0.003606 ns (at least 0), u_front.u_window.st02_window[134]$_DFF_P_/QN to u_datapath.st03_kernel_sum[56]$_DFF_P_/D; 6 of 12706 endpoints miss, by 0.01495 ns in all
         fail hold/func/FF: -0.019478 ns (at least 0), scan_in[6] to u_datapath.st10_rounded[56]$_DFF_P_/SI; 3 of 12338 endpoints miss, by 0.0411 ns in all
   FAIL  electrical   6 of 13 items passed, 305 s
         fail slew/func/SS: 4 pins over; worst u_datapath.u_gate_st09.u_icg_copy1/SE 0.3805 ns (at most 0.32), u_datapath.u_gate_st05.u_icg_copy3/SE 0.3795 ns (at most 0.32)
         fail port_buffers: 7 ports meet logic with no buffer or pad between: ring_in_valid, ring_rst_n, rst_n, scan_in[4], scan_in[5] and 2 more
   FAIL  ir           0 of 2 items passed, 592 s
         fail drop/VDD: 4.7548 % (at most 3), 30 mV at _47724_ (243.648, 40.23)
         fail drop/VSS: 6.6414 % (at most 3), 41.8 mV at clkbuf_2_1__f_clk_root_regs (82.512, 67.5)
   FAIL  rtl          5 of 6 items passed, 132 s
         fail registers: 272 of 5975 registers' next states differ from the RTL: u_datapath.st04_magnitude[100], ...
   PASS  equiv        6 of 6 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 496 s
   PASS  routing      6 of 6 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 133 s
   FAIL  drc          3 of 4 items passed, 854 s
         fail rule/M6.W.2: 62 of 'Max. vertical width of M6 : 640nm' at (229.45, 70.76) in shp, (234.85, 70.76) in shp, (218.46, 87.16) in shp and 59 more; stock blocks have none

Figures of the timing and layout run: setup slack -3.6 ps (SS, func), hold slack -19.5 ps (FF, on scan_in[6]), clock latency 310.6 ps and skew 89.6 ps as ``signoff`` measures them, port skew 25.8 ps, clock slew 50.7 ps, power 66.8 mW (38.6 mW of it in the SRAMs' Liberty view), leakage 2.05 mW, 54,071 placed cells of 7,512.7 um2, utilization 58.2%, wire 341,196 um.

The setup and slew misses and the missing port buffers are the work of the ECO stage that stopped. The hold misses are on the scan ports, whose functional budgets the flow read only from the ECO stage on. The IR drop and the M6 width markers point at the power grid. The ``rtl`` failure sits in the stage 4 magnitude registers, which are fed by the carry-save stage 3 registers, and in 32 bits of stages 7 and 8 that synthesis removed as constant. The equivalence of the final and the synthesized netlists and the bench on both netlists pass, so the difference lies between the RTL and the synthesized netlist in states that the bench does not reach or does not observe. It is investigated below.

The project's own checks: the scan shift simulation on the final netlist passes on every chain (lengths 763, 764, 763, 763, 763, 764, 763 on ``clk`` and 446 on ``ring_clk``), the floorplan check passes on the final database, and on the routed database, which the final one copies, the stage balance script passes with stages 3 to 11 at 82.8% to 95.0%, the routing-layer check passes, the SLVT share is 11.4%, and the clock report fails on insertion (390.3 ps) and skew (96.0 ps) as ``clock_tree.rst`` describes.

The rtl check
-------------

A constant-input analysis of the RTL (Yosys after ``proc``, flattening and constant folding, without ``opt_dff``, run once by hand and not kept as a script) found 137 flop bits whose input is a constant, all of which synthesis removed. The 113 of value 0, among them 48 ``st03_kernel_carry`` bits, did not disturb the check. The 24 of value 1 did, since their RTL copies start free in the comparison while the netlist holds a constant:

==============================================  ===================================================================
Constant-1 flops removed by synthesis            What the check then reported
==============================================  ===================================================================
``st03_kernel_sum`` bit 16 of all 16 kernels,   bits 1 to 15 of all 16 ``st04_magnitude`` words (240 bits), whose
and bit 15 of kernel 2 (the constant row of      sign decision they set; bit 0 never differed
the gradient bank)
``shadow_along_offset`` and                      ``gen_st07[0].u_along/u_across.offset[12,20,21]`` only in the RTL,
``shadow_across_offset`` bits 12, 20 and 21      and 32 unmatched bits of ``st07_*_sum``, ``st07_*_carry`` and
(sign constant plus a count of at most 255)      ``st08_*_filter``
==============================================  ===================================================================

Commit af1966a registers the stage 3 responses and the stage 7 filter sum and carry bit by bit and assigns every bit that the 3:2 trees fix, and shadows only the 8-bit count of negated digits beside the sign constant. After it, no flop with a constant input of 1 remains, and 43 of value 0 do. Synthesis gave 44,040 cells against 44,009, with the same 5,793 flops. On the scan-stitched database of that RTL, ``signoff run --only rtl`` gave:

.. code-block:: text

   registers pass: 5854 of 5862 registers' next states proved equal to the RTL
   random pass: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 8 of 18656 compare points rest on 20000 random cycles (u_datapath.st05_strongest[15], u_datapath.st05_strongest[31], u_datapath.shadow_half[15] and 5 more)

and ``--only equiv``, ``bench`` (all eleven runs), ``coverage`` (98.9% of lines, 98.6% of branches), ``gatesim`` and ``mutants`` (27 of 30, 19 of 20 in control logic) passed on it.

Second full pass
----------------

Run 11 rebuilt the design from the RTL of af1966a with the second power grid, buffered input ports and the scan ports' budgets from placement on, and its ECO stage ran twice (``routing.rst``). A whole ``signoff run --record`` at ``-j 14`` on the final database of the first ECO round gave 23 passes, setup -3.4 ps on 2 endpoints, and a typical-corner clock slew of 97.9 ps on 25 pins (limit 60 ps). On the final database of the second round:

.. code-block:: text

   PASS  slack        42 of 43 items passed, 192 s
   PASS  clocks       16 of 16 items passed, 309 s
   PASS  rtl          7 of 7 items passed, 318 s
   PASS  routing      6 of 6 items passed, 350 s
   SIGNOFF FAIL shp (not signed off): 24 passed; failed: ir, drc, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each of the four failures was only its pending row, which had nothing left under it, and the rows were removed. The run after that is the one the README reports:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        42 of 42 items passed, 177 s
   PASS  clocks       16 of 16 items passed, 288 s
   PASS  drc          3 of 3 items passed, 374 s
   PASS  routing      6 of 6 items passed, 377 s
   PASS  ir           2 of 2 items passed, 385 s
   PASS  rtl          7 of 7 items passed, 406 s
   SIGNOFF PASS shp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +3.8 ps (SS, func), hold slack +0.13 ps (FF), static drop 1.05% on VDD and 1.04% on VSS (``power_grid.rst``), power 67.2 mW, clock latency 303.5 ps and skew 93.2 ps as ``signoff`` measures them, clock slew 56.3 ps, port skew 41.6 ps, 54,484 placed cells of 7,574.6 um2, utilization 58.4%, wire 340,110 um, 0 DRC markers of 258 rules.

The fast-corner hold margin of 0.13 ps is thin. The 33 clock leaves that the second ECO round split were not timed before its reroute, and a later repair should restore a hold margin of some picoseconds.

The project's own checks on the same database: the scan shift simulation passes on every chain (763, 764, 763, 763, 763, 764, 763 on ``clk`` and 446 on ``ring_clk``), the stage balance script passes for stages 3 to 11, the floorplan and routing-layer checks pass, the SLVT share is 11.5%, and the four-state simulation passes. The clock report fails:

.. code-block:: text

   clock_report: clk      insertion  360.7 ps (limit 350) FAIL, at u_datapath.st03_maximum[5]$_DFF_P_/CLK
   clock_report: clk      skew        99.8 ps (limit 80) FAIL, 5345 flops from 260.9 ps at u_datapath.st05_pair_sum[53]$_DFF_P_/CLK to 360.7 ps at u_datapath.st03_maximum[5]$_DFF_P_/CLK
   clock_report: ring_clk insertion  233.9 ps (limit 350) pass, at u_ring.gen_gain[7].along_value[6]$_DFF_P_/CLK
   clock_report: ring_clk skew        45.4 ps (limit 80) pass, 448 flops from 188.4 ps at u_ring.overshoot[6]$_DFF_P_/CLK to 233.9 ps at u_ring.gen_gain[7].along_value[6]$_DFF_P_/CLK

Third full pass
---------------

Run 12 (``clock_tree.rst``) ran ``make signoff`` in an empty build folder at commit 7b4412b. Every stage from synthesis to the GDS and the hand-off views ran, and detailed routing ended with 0 markers. The ECO stage found nothing to fix and copied the routed database through. Its ``signoff run`` gave:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 254 s
   SIGNOFF FAIL shp (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The failing items were the typical-corner clock slew in both modes, 61.069 ps at ``u_front.u_line_buffer.packing[15]$_DFF_P_/CLK`` with 6 of 5,793 pins over 60 ps. The make run was stopped in its floorplan and stage-balance steps, because the ECO stage's copied database kept the routed files' dates, older than its input stamp, and make ran the stage again before each step (fixed in d61e22c).

The ECO stage of d61e22c split the two clock nets with slow sinks after its hold repair, and ``signoff run`` then failed only ``slack``: hold at FF in both modes, -0.072 ps on ``u_front.u_line_buffer.packing[7]$_DFF_P_/QN`` to ``u_front.u_line_buffer.gen_side[0].hold_register[36]$_DFF_P_/SI``, 1 of 12,338 endpoints; the clock slew passed at 42.1 ps. The ECO stage of 5333ee2 splits before the repair. In the same build folder ``make final views`` and each step of ``make signoff`` after the clean ran again from the ECO stage on (the earlier stages' stamps were current), and ``signoff run`` passed with 29 checks, record included. The whole run with ``--record`` at ``-j 14`` that wrote ``runs/signoff.csv`` gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 175 s
   PASS  slack        42 of 42 items passed, 178 s
   PASS  clocks       16 of 16 items passed, 324 s
   PASS  drc          3 of 3 items passed, 379 s
   PASS  routing      6 of 6 items passed, 391 s
   PASS  ir           2 of 2 items passed, 442 s
   SIGNOFF PASS shp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of that run: setup slack +6.7 ps (SS, func), hold slack +9.4 ps (FF), static drop 1.04% on VDD and 1.03% on VSS, power 66.9 mW (38.6 mW of it in the SRAMs' Liberty view), clock latency 272.6 ps and skew 55.9 ps as ``signoff`` measures them, clock slew 42.0 ps, port skew 24.6 ps, 54,005 placed cells of 7,536.8 um2, utilization 58.2%, wire 338,575 um, 0 DRC markers.

The project's own checks on the same database, from the steps of ``make signoff``: the clock report passes for both clocks (clk 315.4 ps and 61.8 ps, ring_clk 229.6 ps and 51.0 ps, ``clock_tree.rst``), the stage balance script passes with stages 3 to 11 at 82.6% to 92.1%, the floorplan and routing-layer checks pass, the SLVT share is 11.6%, the scan shift simulation passes on every chain (763, 764, 763, 763, 763, 764, 763 on ``clk`` and 446 on ``ring_clk``), and the four-state simulation passes.

Fourth full pass
----------------

Run 14 ran ``make signoff`` in one piece in an empty build folder at commit e3f04d6, with the tree stage's matched clock wire estimate and scan order by leaf. Detailed routing ended with 0 markers and setup +3.9 ps at SS. The ECO stage split seven clock nets (``clock_tree.rst``), repaired setup to a 10 ps margin and hold to 15 ps, and routed every net again with 0 markers. Its ``signoff run`` gave:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 248 s
   FAIL  record       18 of 19 items passed, 0 s
   SIGNOFF FAIL shp (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The slack item was setup at SS in the functional mode, -4.1 ps from ``u_front.u_window.st02_window[70]$_DFF_P_/QN`` to ``u_datapath.st03_kernel_sum[181]$_DFF_P_/D``, 3 of 12,706 endpoints. The ECO stage had repaired that path to its 10 ps margin on the routed wires, and routing every net again took 14 ps from it. A trial on the same database showed that swapping 13 cells to SLVT would give +5.1 ps, but the resizer then dropped the wires of the 30 nets on those cells, so the swap was not taken into the stage. Commit c8e4945 repairs with a margin of 20 ps instead. The record item was the wire length, 345,980 um against 338,575 um recorded from run 12 (2.2% more, limit 2%). ``signoff run --record`` on this database wrote ``runs/signoff.csv`` (commit 844da25), so that the next run compares with it.

Figures of that run: hold slack +6.3 ps (FF), static drop 1.02%, power 66.5 mW (38.6 mW of it in the SRAMs' typical-only Liberty view, an estimate), clock latency 272.9 ps and skew 56.8 ps as ``signoff`` measures them, clock slew 53.5 ps, port skew 26.5 ps, 52,846 placed cells of 7,404.3 um2 (run 12: 54,005 and 7,536.8 um2), utilization 57.8%, wire 345,980 um, 0 DRC markers.

Every project script passed on that database: the clock report (clk 320.9 ps and 60.8 ps, ring_clk 223.7 ps and 54.1 ps), the stage balance (stages 3 to 11 at 83.0% to 92.4%), the floorplan and routing-layer checks, the SLVT share (11.1%), the scan shift simulation on every chain (764, 764, 763, 763, 763, 763, 763 on ``clk`` and 446 on ``ring_clk``), and the four-state simulation. ``make views`` wrote every view and read each back.

Hold cells by path kind, counted with the same rule in the tree and ECO stages (a hold cell is a shift cell when the cells it stands among end only at scan inputs):

===========================  =====================  =====================
Point in the flow            run 12                 run 14
===========================  =====================  =====================
tree stage, after repair     3,628 (2,430 / 1,198)  2,393 (1,550 / 843)
routed database              n/a                    2,718 (1,666 / 1,052)
final database               3,960 (2,673 / 1,287)  3,007 (1,901 / 1,106)
===========================  =====================  =====================

Run 12's figures were counted afterwards on its tree-stage and final databases, with the same rule. The first figure is the total, and the pair gives scan shift and functional paths.

Fifth full pass
---------------

Run 15 ran ``make signoff`` in one piece in an empty build folder, with the ECO stage's setup margin raised to 20 ps (commit c8e4945, taken into the run's checkout before its ECO stage started, as ``runs.rst`` describes). Every stage up to the routed database repeated run 14 exactly. The ECO stage split the same seven clock nets, repaired setup to 20 ps and hold to 15 ps (301 cells added and 151 changed, against 299 and 35 in run 14), and routed every net again with 0 markers. Its ``signoff run`` gave:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 208 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL shp (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The one failing item is setup at SS in the functional mode, -1.3 ps from ``u_front.u_window.st02_window[70]$_DFF_P_/QN`` to ``u_datapath.st03_kernel_sum[197]$_DFF_P_/D``, 1 of 12,706 endpoints, on the same stage-3 carry-save cone as in run 14. Routing every net again moves these paths by more than 20 ps, so a larger margin is no fix. The next step is a round after the reroute that swaps threshold flavours on the failing paths and keeps the routed wires: a swap of 13 cells to SLVT gave +5.1 ps on run 14's database, but the resizer's swap dropped the wires of the 30 nets on those cells. The item stands in ``signoff/pending``.

Figures of that run: hold slack +6.0 ps (FF), shift setup +330.7 ps, static drop 1.01%, power 66.5 mW (38.6 mW of it in the SRAMs' typical-only Liberty view, an estimate), clock latency 272.9 ps and skew 57.4 ps as ``signoff`` measures them, clock slew 51.7 ps, port skew 26.4 ps, 52,848 placed cells of 7,405.2 um2, utilization 57.8%, wire 346,006 um, 0 DRC markers.

Every project script passed on that database: the clock report (clk 320.9 ps and 61.4 ps, ring_clk 223.9 ps and 54.2 ps, SRAMs 22.8 to 56.8 ps ahead of their launching registers), the stage balance (stages 3 to 11 at 82.2% to 92.3%), the floorplan and routing-layer checks, the SLVT share (11.2%), the scan shift simulation on every chain (764, 764, 763, 763, 763, 763, 763 on ``clk`` and 446 on ``ring_clk``), and the four-state simulation. ``make views`` wrote every view, including the TT model, and read each back. The final database holds 3,009 hold cells, 1,902 of them on scan shift paths.

Sixth full pass
---------------

Run 16 ran ``make signoff`` in one piece in an empty build folder at commit 47baa12, which added the threshold swap at the end of the ECO stage (``flow/vt_swap.tcl``) and kept the tree builder's dummy loads through the scan restitch. The tree stage kept 160 more cells than in run 15 (52,302 against 52,137 without taps, with 2 shift-path buffers removed instead of 162), and routing ended with 0 markers at -1.5 ps of setup at SS and -2.5 ps of hold at FF. The ECO stage split two clock nets instead of seven (``clock_tree.rst``), repaired, routed every net again with 0 markers, and then swapped four cells, each on a path below the 10 ps margin:

.. code-block:: text

   eco: after ECO SS: setup WNS 4.3 ps, TNS 0.0 ps, hold WNS 36.8 ps
   eco: threshold swap round 1: _70215_ XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L (stage 48.4 ps, path slack 4.3 ps)
   eco: threshold swap round 1: _54775_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L (stage 56.2 ps, path slack 5.4 ps)
   eco: threshold swap round 1: _64039_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L (stage 58.5 ps, path slack 8.9 ps)
   eco: threshold swap round 2: _54981_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L (stage 69.3 ps, path slack 8.9 ps)
   eco: after threshold swap SS: setup WNS 11.9 ps, TNS 0.0 ps, hold WNS 36.8 ps
   eco: after threshold swap FF: setup WNS 264.8 ps, TNS 0.0 ps, hold WNS 4.9 ps

Its ``signoff run`` gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 133 s
   FAIL  lvs          6 of 7 items passed, 217 s
   FAIL  drc          2 of 8 items passed, 435 s
   FAIL  routing      5 of 19 items passed, 497 s
   SIGNOFF FAIL shp (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff`` read setup +11.9 ps at SS and hold +4.9 ps at FF, the ECO stage's own figures. The three failures have one cause, which the routing check names in a note: "no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it". Commit 47baa12 had moved the ECO stage's write after its extraction, so that the written database would hold the swaps, and the database lost the routed wires' patches. The routing check then found 15,876 Min_Area markers on M2 and 4,080 Corner_Spacing markers on M3 among others, the drc check 20,629 of V1.M2.EN.2 among others, and the lvs check 7 shapes of the database missing from the GDS. Commit ee7c3a1 writes the database before the extraction again, as the stage did up to run 15, lists the swaps in ``build/eco/threshold_swaps.txt``, and applies the list to the written database in a second session (``flow/eco_swap.tcl``), which checks each instance's old master and that every connected signal net keeps its wire. The script was seen to fail on a list that names the wrong old master.

Figures of that run: hold slack +4.9 ps (FF), power 66.9 mW (38.6 mW of it in the SRAMs' typical-only Liberty view, an estimate), clock latency 275.1 ps and skew 71.9 ps as ``signoff`` measures them, clock slew 52.1 ps, port skew 27.9 ps, 53,055 placed cells of 7,433.3 um2, utilization 57.9%, wire 346,455 um. The ``make signoff`` of run 16 was stopped during its project checks, after the hand-off views had been written and read back: the edit of ``flow/eco.tcl`` for ee7c3a1 changed the ECO stage's input stamp, and make started the ECO stage again in run 16's folder. That restart was stopped at once. It emptied the stage's log and report, and wrote no database. The figures above come from the make log and the sign-off report.

Seventh full pass
-----------------

Run 17 ran ``SHP_THREADS=14 make signoff`` in one piece in an empty build folder at commit ee7c3a1, which writes the ECO database before the extraction and applies the threshold swaps from their list. Up to global routing it gave exactly run 16's figures. Detailed routing ended with 0 markers and no antenna violation, at -1.1 ps of setup at SS and -2.8 ps of hold at FF. The ECO stage split the same two clock nets as run 16, repaired setup to 20 ps and hold to 15 ps (396 cells added, 174 changed), routed every net again with 0 markers, and swapped nine cells:

.. code-block:: text

   eco: after ECO SS: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 37.0 ps
   eco: after ECO FF: setup WNS 266.3 ps, TNS 0.0 ps, hold WNS 4.9 ps
   eco: threshold swap round 1: _54775_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L (stage 56.2 ps, path slack 0.5 ps)
   eco: threshold swap round 1: _65175_ XNOR2x2_ASAP7_75t_R to XNOR2x2_ASAP7_75t_L (stage 66.9 ps, path slack 5.8 ps)
   ...
   eco: threshold swap round 2: _72150_ XOR2x2_ASAP7_75t_R to XOR2x2_ASAP7_75t_L (stage 64.5 ps, path slack 9.9 ps)
   eco: threshold swap: 9 cells made faster, to a setup margin of 10 ps
   eco: after threshold swap SS: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 37.0 ps
   eco_swap: 9 threshold swaps applied

Its ``signoff run`` gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  routing      6 of 6 items passed, 445 s
   PASS  drc          3 of 3 items passed, 454 s
   PASS  ir           2 of 2 items passed, 503 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS, before and after the threshold swap, as the ECO stage and ``signoff`` read it:

=====================================  ==========  =============  ==========================================
Run                                    after ECO   after swap     sign-off
=====================================  ==========  =============  ==========================================
15 (no swap, 20 ps repair margin)      -1.3 ps     n/a            -1.263 ps, 1 of 12,706 endpoints (FAIL)
16 (4 swaps)                           +4.3 ps     +11.9 ps       +11.855 ps (slack passed, patches lost)
17 (9 swaps)                           +0.5 ps     +10.7 ps       +10.697 ps (PASS)
=====================================  ==========  =============  ==========================================

The worst setup path at SS is now ``u_front.u_window.st02_window[132]$_DFF_P_/QN`` to ``u_datapath.st03_kernel_sum[157]$_DFF_P_/D``, on the same stage-3 carry-save cone, and the worst hold path at FF is a line-buffer packing register to its hold register (``packing[18]`` to ``gen_side[1].hold_register[18]``), +4.9 ps.

Figures of that run: setup slack +10.7 ps at SS (+209.4 ps at TT, +269.0 ps at FF), shift setup +339.8 ps, hold slack +4.9 ps (FF), static drop 1.01% on VDD and 1.03% on VSS, power 66.9 mW (38.6 mW of it in the SRAMs' typical-only Liberty view, an estimate; leakage 2.07 mW), clock latency 276.2 ps and skew 72.3 ps as ``signoff`` measures them, clock slew 52.0 ps, port skew 28.9 ps, 53,074 placed cells of 7,435.3 um2, utilization 57.9%, wire 346,430 um, 0 DRC markers. The 53,074 placed standard cells, without taps and fill, stand 3,074 over the planned 50,000 (6.1%).

The project scripts on the same database, from the steps of ``make signoff``: the clock report passes for both clocks (clk 337.5 ps and 77.1 ps, ring_clk 224.0 ps and 56.0 ps, SRAMs 26.5 to 70.5 ps ahead of their launching registers, ``clock_tree.rst``), the stage balance passes with stages 3 to 11 at 82.0% to 92.2%, the floorplan and routing-layer checks pass, the SLVT share is 11.4% (limit 35%), the scan shift simulation on the final netlist passes on every chain (764, 764, 763, 763, 763, 763, 763 on ``clk`` and 446 on ``ring_clk``, each alone and with both clocks together), and the four-state simulation passes (4 runs). ``make views`` wrote every view and read each back in a fresh session. The final database holds 3,073 hold cells, 1,910 of them on scan shift paths.

After the make run had ended, ``signoff run signoff/shp.toml --release --out build/signoff_release -j 8`` on the same build folder applied the release bars, under which an open item fails, and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Eighth pass (run 18, release 1.0 repeated)
------------------------------------------

Run 18 ran ``SHP_THREADS=14 make signoff`` in one piece from a clean checkout of b20eeb8, the release 1.0 commit, in an empty build folder on another machine. Its ``signoff run`` ended ``SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, and every project script passed (views read back, floorplan, stage balance, clock report, SLVT share, routing layers, scan shift on all eight chains, four-state simulation). Every stage up to global routing gave exactly run 17's figures. Detailed routing at the same 14 threads gave a different route, so every later figure moved:

==========================================  ======================  ======================
Figure                                      Run 17                  Run 18
==========================================  ======================  ======================
Detailed route, setup SS / hold FF          -1.1 / -2.8 ps          -4.0 / -3.9 ps
ECO repair, cells added / changed           396 / 174               413 / 209
Threshold swaps                             9                       6
Final setup SS / hold FF                    +10.7 / +4.9 ps         +12.3 / +5.0 ps
Shift setup SS                              +339.8 ps               +338.4 ps
clk insertion / skew (clock report)         337.5 / 77.1 ps         337.4 / 76.7 ps
ring_clk insertion / skew                   224.0 / 56.0 ps         223.6 / 55.4 ps
Stage balance                               82.0% to 92.2%          82.0% to 92.2%
Placed cells, cell area                     53,074, 7,435.3 um2     53,091, 7,437.0 um2
Power, SLVT share                           66.9 mW, 11.4%          66.9 mW, 11.5%
IR drop                                     1.01% / 1.03%           1.03%
==========================================  ======================  ======================

Every figure meets its limit and lies within the ``record`` check's 2% of ``runs/signoff.csv``, so the release stands. Detailed routing does not repeat at a fixed thread count on this design, and from that stage on the ``record`` comparison is the measure of how closely a run repeats another.

Ninth pass (run 20, release 1.1 layout)
---------------------------------------

Run 20 laid out the flow of release 1.1 from an empty build folder at 14 threads, in three parts (``runs.rst``): synthesis to the tree stage at 8799e76, global and detailed routing and a first ECO stage at 13fac8c, and the ECO stage again with every later step at 6165530. Detailed routing ended with 0 markers and no antenna violation, at -17.4 ps of setup at SS and -5.0 ps of hold at FF, with 32 slew violations. The ECO stage split one clock net, repaired setup to 20 ps and hold to 8 ps (140 cells added, 238 changed), routed every net again with 0 markers, and swapped three cells for setup and one driver for slew:

.. code-block:: text

   eco: after ECO SS: setup WNS 7.1 ps, TNS 0.0 ps, hold WNS 23.8 ps
   eco: after ECO FF: setup WNS 335.1 ps, TNS 0.0 ps, hold WNS 6.7 ps
   eco: slew swap round 1: u_ring.line_width[7]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
   eco: threshold swap: 3 cells made faster, to a setup margin of 10 ps
   eco: after threshold swap SS: setup WNS 10.7 ps, TNS 0.0 ps, hold WNS 23.8 ps
   eco: after threshold swap: 0 slew and 0 capacitance violations

The first ECO stage, at 13fac8c, gave the same figures without the slew swap, and its sign-off failed ``electrical``: one net, a ring configuration register's output with 115 um of wire, reached 349 ps of slew at SS against 320 ps on six pins. Its SLVT twin drives it at 301 ps, which the ECO stage of 6165530 does by itself. The second sign-off gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  record       17 of 19 items passed
   SIGNOFF FAIL shp (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` failed on the cell area (7,141.2 against 7,404.3 um2, 148 allowed) and the wire length (355,077 against 345,980 um, 6,920 allowed), both moved by the changes of this release. Every other check passed: setup +10.7 ps at SS, hold +6.7 ps at FF in both modes, shift setup +339.3 ps, clock latency 261.8 ps, skew 49.4 ps and slew 36.5 ps as sign-off measures them, port skew 17.2 ps, static drop 1.05%, 0 DRC markers, power 65.7 mW, 48,405 cells of 7,141.2 um2. Every project script passed on the same database: views read back, floorplan, stage balance (82.3% to 93.0%), clock report (clk 307.9 and 55.0 ps, ring_clk 216.1 and 28.7 ps), SLVT share 16.2%, routing layers, scan shift through all eight chains, four-state simulation. ``signoff run --record`` then wrote ``runs/signoff.csv`` from this database, and that run ended ``SIGNOFF PASS shp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. It is no sign-off of release 1.1, which needs one ``make signoff`` in one piece at the commit that holds the new record.

Tenth pass (run 21, release 1.1)
--------------------------------

Run 21 ran ``SHP_THREADS=14 make signoff`` in one piece in an empty build folder at 07871a8, the flow of run 20 with the tree stage's leaf buffers moved to their registers (``clock_tree.rst``). Detailed routing ended with 0 markers and no antenna violation, at -24.6 ps of setup at SS and +1.7 ps of hold at FF, with 24 slew violations. The ECO stage split no clock net, repaired setup to 20 ps and hold to 8 ps (146 cells added, 148 changed), routed every net again with 0 markers, and swapped seven cells for setup and one driver for slew:

.. code-block:: text

   eco: split 0 clock leaves wider than 30 um or with slow sinks
   eco: after ECO SS: setup WNS 5.8 ps, TNS 0.0 ps, hold WNS 23.1 ps
   eco: after ECO FF: setup WNS 340.5 ps, TNS 0.0 ps, hold WNS 6.4 ps
   eco: slew swap: 1 drivers made faster
   eco: threshold swap: 7 cells made faster, to a setup margin of 10 ps
   eco: after threshold swap SS: setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 23.1 ps
   eco: after threshold swap: 0 slew and 0 capacitance violations

Its ``signoff run``, the step of ``make signoff``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        42 of 42 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 385 s
   PASS  drc          3 of 3 items passed, 397 s
   PASS  ir           2 of 2 items passed, 461 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared the run with run 20's record, which commit f100ea7 wrote. Figures of that run: setup slack +10.3 ps at SS, shift setup +331.0 ps, hold slack +6.4 ps at FF in both modes, static drop 1.09%, power 65.6 mW (38.6 mW of it in the SRAMs' typical-only Liberty view, an estimate; leakage 2.12 mW), clock latency 261.7 ps and skew 48.4 ps as ``signoff`` measures them, clock slew 21.2 ps, port skew 18.5 ps, 48,391 placed cells of 7,139.8 um2, utilization 57.0%, wire 355,474 um, 0 DRC markers.

The project scripts on the same database, from the steps of ``make signoff``: ``make views`` wrote every view and read each back; the floorplan and routing-layer checks pass; the stage balance passes with stages 3 to 11 at 82.6% to 93.1%; the clock report passes for both clocks (clk 307.1 ps and 53.6 ps, ring_clk 215.8 ps and 28.7 ps, SRAMs 9.8 to 56.6 ps ahead of their launching registers, ``clock_tree.rst``); the SLVT share is 15.9%; the scan shift simulation on the final netlist passes on every chain (764, 764, 763, 763, 763, 763, 763 on ``clk`` and 446 on ``ring_clk``, each alone and with both clocks together); the four-state simulation passes (4 runs).

Hold cells by path kind, as the tree and ECO stages count them:

===========================  =====================  =====================
Point in the flow            run 20                 run 21
===========================  =====================  =====================
tree stage                   785 (179 / 606)        782 (178 / 604)
routed database              954 (222 / 732)        938 (223 / 715)
final database               1,081 (249 / 832)      1,066 (246 / 820)
===========================  =====================  =====================

The first figure is the total, and the pair gives scan shift and functional paths.

After the make run had ended, ``signoff run signoff/shp.toml --release --out build/signoff_release -j 8`` on the same build folder applied the release bars, under which an open item fails, and ended:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS shp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
