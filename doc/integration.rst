Joaquinite-SHP integration notes
================================

The ISP carries three Joaquinite-SHP blocks, one for each camera pipe. Each block has its own pixel stream on ``clk``, from the denoise stage on its west edge to the tone-mapping stage on its east edge. The three blocks share ``ring_clk``, ``ring_rst_n`` and one register ring, through which software configures each of them. The ports and registers are described in the Joaquinite-SHP interface description. The layout figures on this page come from run 23 (commit da10e6d, after release 1.1), from its final database and the hand-off views written from it, except where a figure names another run.

Outline and pins
----------------

The block is a hard macro of 246.672 x 138.240 um. Its core of 242.352 x 133.920 um sits inside a margin of 2.16 um on every side, with the row of eight SRAMs along the north edge of the core and the datapath strip below it. Every signal pin is 0.024 um wide and reaches 0.4 um in from the die edge. The table gives the pin centres of the abstract in the R0 frame (the same in runs 17 and 21), with the origin at the southwest corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - Centres (um)
     - Pitch (um)
   * - West
     - M4
     - ``clk``, ``rst_n``, ``s_tvalid``, ``s_tuser``, ``s_tlast``, ``s_tdata[0]`` to ``s_tdata[19]``, from south to north
     - y = 2.988 to 37.548
     - 1.44
   * - East
     - M4
     - ``m_tvalid``, ``m_tuser``, ``m_tlast``, ``m_tdata[0]`` to ``m_tdata[19]``, from south to north
     - y = 2.988 to 34.668
     - 1.44
   * - North
     - M5
     - ``scan_en``, ``scan_in[0]`` and ``scan_out[0]`` to ``scan_in[6]`` and ``scan_out[6]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``scan_in[7]``, ``scan_out[7]``, from west to east
     - x = 203.100 to 243.420
     - 0.48
   * - South
     - none
     - none
     -
     -

``clk`` is the southmost pin of the west edge, so the clock enters at the southwest corner. The north pins lie east of the SRAM row. ``VDD`` and ``VSS`` are on M9 over the whole block (see Power).

Keep-out
~~~~~~~~

The abstract LEF obstructs every metal layer from M1 to M9, and the threshold-voltage layers, across the full width of the block from y = 1.957 um to the north edge. Inside that area the block routes its signals on M1 to M7 and its power grid on M1, M2, M5, M6, M8 and M9, and the abstract does not show where. The chip must therefore place no cell and route no wire on M1 to M9 over the block. The supply pins lie inside the obstruction, which ends at M9, so the chip grid must reach them from above through V9.

The obstruction runs out to the west, east and north edges, and the chip router keeps its own spacing to it. The block therefore needs no halo beyond its outline, because its own 2.16 um margin already separates its rows from the edge. A strip 1.957 um high along the south edge is left open on every layer. It lies in that margin below the lowest row, and a chip router that reads the abstract may use it. Keep the chip's own blockages clear of the pin spans in the table above, since every pin is reached by a wire from outside the block on its pin layer.

Orientation and abutment
~~~~~~~~~~~~~~~~~~~~~~~~

The block may be placed R0 or MX. Both keep the stream inputs on the west edge facing the denoise stage and the outputs on the east edge facing the tone-mapping stage. MY and R180 swap the west and east edges and must not be used.

=============  ===============  ================  =================================  =================
Orientation    Stream in, out   Ring and scan     ``clk`` pin                        Edge free of pins
=============  ===============  ================  =================================  =================
R0             west, east       north             southwest corner, y = 2.988 um     south
MX             west, east       south             northwest corner, y = 135.252 um   north
=============  ===============  ================  =================================  =================

Only an edge without pins can touch another block, and each block has one. Two blocks can therefore abut when an R0 block sits directly above an MX block, so that their pin-free edges meet. Their ``clk`` pins are then 5.976 um apart on the west edge, one on each side of the seam, and a single drop of the clock spine can serve both. Every other edge of the pair carries pins that the chip reaches from outside, so the third block cannot abut either of them. Place it apart, with room for the stream wires on its west and east edges and for the ring and scan wires on its north edge (south edge in MX).

Power
-----

``VDD`` and ``VSS`` are each drawn as twelve vertical M9 straps, 1.6 um wide and running from y = 2.151 to 136.089 um, at a pitch of 20 um for each net. Each ``VDD`` strap lies 2.0 um east of a ``VSS`` strap. MX mirrors the block about its horizontal axis only, so the straps keep their x positions in both orientations.

=====  ======  ============  ==========  ========================  ========================
Net    Layer   Straps        Width (um)  First strap, x (um)       Last strap, x (um)
=====  ======  ============  ==========  ========================  ========================
VSS    M9      12            1.6         6.36 to 7.96              226.36 to 227.96
VDD    M9      12            1.6         9.96 to 11.56             229.96 to 231.56
=====  ======  ============  ==========  ========================  ========================

Current
~~~~~~~

The sign-off run of run 23 gave 65.6 mW for the block over the testbench's sustained workload, at the slow corner (SS, 0.63 V), with parasitics. The current at that voltage follows from it.

===============================  ========  ===================
Share (run 23, SS)               Power     Current at 0.63 V
===============================  ========  ===================
Rest of the block                27.0 mW   43 mA
SRAMs, estimate                  38.6 mW   61 mA
Block                            65.6 mW   104 mA
===============================  ========  ===================

The SRAM share is an estimate, because the fakeram_256x128 macro has a typical-only Liberty view.

Static drop
~~~~~~~~~~~

Sign-off feeds each net at its M9 pins and loads the grid with the workload's power at the slow corner plus 2 mW for each SRAM. In run 23 the worst static drop inside the block was 1.09% of the supply on ``VDD`` (6.9 mV) and 0.93% on ``VSS`` (5.8 mV). The specification allows 3% on each rail (18.9 mV at 0.63 V), and the drop in the chip grid adds to the block's. If the chip holds each rail to the same 3%, its grid up to the block's M9 pins may drop at most 1.91% (12.0 mV) on ``VDD`` and 2.07% (13.1 mV) on ``VSS``.

Clock
-----

``clk`` runs at 1.0 GHz and enters at its pin in the southwest corner (northwest in MX), where a BUFx16f root buffer stands beside the pin. ``ring_clk`` runs at 100 MHz, enters on the north edge and has a root buffer at its pin and a tree of its own. It is unrelated to ``clk``. Every crossing between the two is synchronized inside the block, so you need no phase relation between them. In scan shift both clocks run at 10 ns with ``scan_en`` high. In functional operation hold ``scan_en`` low.

The clock report reads the clock tree of the final database at the slow corner, with extracted parasitics and the 5% late derate. In run 23 it gave:

============  ======  ======================  ==============  ==============
Clock         Period  Insertion, latest sink  Flip-flop skew  Limits
============  ======  ======================  ==============  ==============
``clk``       1 ns    306.9 ps                53.4 ps         350 ps, 80 ps
``ring_clk``  10 ns   214.7 ps                28.3 ps         350 ps, 80 ps
============  ======  ======================  ==============  ==============

The Liberty models carry an early and a late clock insertion from each clock pin, their minimum and maximum clock tree paths. These are a different measure from the clock report, which reads every sink with the late derate. From run 23's final database:

======  =====================  ==========================
Corner  ``clk``, early / late  ``ring_clk``, early / late
======  =====================  ==========================
SS      196.3 / 277.7 ps       155.4 / 190.0 ps
TT      161.5 / 227.2 ps       123.1 / 154.2 ps
FF      142.2 / 201.4 ps       106.4 / 136.4 ps
======  =====================  ==========================

Balancing against the neighbouring stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Drop the ISP clock spine at each block's ``clk`` pin. The port budgets are counted from the clock at the block's registers, not at its pin. The registers of the denoise and tone-mapping stages that exchange data with a block must therefore see the clock one block insertion delay after the spine's drop at that block. The models carry that delay as their early and late clock tree paths above, and the port timing at the registers below assumes it. The three blocks are identical, so the same offset serves all three pipes. If the neighbours' registers are clocked at the time of the block's pin instead, the ``m_*`` paths lose the block's insertion delay, as the port timing at the pin shows below.

Timing at the ports
-------------------

Every budget is counted from the clock edge at the block's registers, taken as the mean arrival over the registers of the port's clock, and every minimum delay is 0. The SDC of the hand-off views names the register that stands for that arrival. Every input is timed as driven by a BUFx2_ASAP7_75t_R (pin Y), and every output with a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Scan shift
   * - ``s_*``
     - ``clk``
     - 400 ps input delay
     - 400 ps input delay
   * - ``m_*``
     - ``clk``
     - 500 ps output delay
     - 500 ps output delay
   * - ``ring_in_*``
     - ``ring_clk``
     - 4.5 ns input delay
     - 4.5 ns input delay
   * - ``ring_out_*``
     - ``ring_clk``
     - 4.5 ns output delay
     - 4.5 ns output delay
   * - ``scan_in[0]`` to ``scan_in[6]``
     - ``clk``
     - 400 ps input delay
     - 4.5 ns input delay
   * - ``scan_out[0]`` to ``scan_out[6]``
     - ``clk``
     - 500 ps output delay
     - 4.5 ns output delay
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 4.5 ns input and output delay
     - 4.5 ns input and output delay
   * - ``scan_en``
     - ``clk`` and ``ring_clk``
     - held low
     - 4.5 ns input delay on each clock, timed to the SE pin of every scan flip-flop and the test enable of every clock gate of that clock
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1 ns to the reset synchronizer, no hold check
     - as in functional mode

The scan ports of chains 0 to 6 keep the stream's budgets in functional mode, because the scan input checks of the flip-flops do not depend on ``scan_en``.

In scan shift, ``scan_en`` has its budget against both clocks, and each register takes it against its own clock. The path from its budget on one clock to the other clock's registers is timed at the 10 ns period, since the 1 ns bounds on the crossings start at the registers. In run 23 the worst ``scan_en`` path had +46.8 ps of hold at FF to an SE pin and +111.5 ps to a clock gate's test enable, and more than 3.2 ns of setup at every corner. The ``scan_en`` tree reaches its last SE pin 2.09 ns after the pin at SS, so the clock edge after a change of ``scan_en`` must come at least that long, plus the setup time, after the change reaches the pin.

The block asks this of its neighbours:

* The denoise stage presents ``s_*`` no later than 400 ps after the clock edge at the block's registers, and changes them no earlier than that edge.
* The tone-mapping stage needs no more than 500 ps for the wire from ``m_*`` and the setup of its registers. The block holds ``m_*`` until the edge at its registers and no longer, so any hold requirement beyond that must be met by the tone-mapping stage.
* The tester presents ``scan_en`` no later than 4.5 ns after the edge of either clock at the block's registers and changes it no earlier than that edge, and holds it low in functional operation.
* The ring master and the neighbouring blocks present ``ring_in_*`` no later than 4.5 ns after the ``ring_clk`` edge at the block's registers, and need no more than 4.5 ns from ``ring_out_*`` to their own registers.

Port timing of the Liberty models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The models give each arc from the rising edge at the block's clock pin, so every arc includes the block's insertion delay. Setup and hold are the worst of a group's inputs, and clock-to-output the worst of its outputs at 10 fF. The margin at the pin is the period less the budget and the arc as read. The margin at the registers follows the SDC's count from the register clock, with the model's early insertion added to the setup and its late insertion taken off the clock-to-output. The figures are from the models of run 23's final database, in ps (``build/views/port_timing.txt``).

======  ==============  =======  ======  ================  =============  ===================
Corner  Ports           Setup    Hold    Clock to output   Margin at pin  Margin at registers
======  ==============  =======  ======  ================  =============  ===================
SS      ``s_*``         -54.9    144.4                     654.9          458.7
SS      ``m_*``                          571.3             -71.3          206.4
SS      ``ring_in_*``   64.6     60.3                      5,435.4        5,280.1
SS      ``ring_out_*``                   388.0             5,112.0        5,302.0
TT      ``s_*``         -64.9    121.0                     664.9          503.4
TT      ``m_*``                          410.9             89.1           316.3
TT      ``ring_in_*``   30.0     58.8                      5,470.0        5,346.9
TT      ``ring_out_*``                   274.7             5,225.3        5,379.6
FF      ``s_*``         -70.1    116.9                     670.1          527.9
FF      ``m_*``                          324.1             175.9          377.2
FF      ``ring_in_*``   12.9     59.8                      5,487.1        5,380.7
FF      ``ring_out_*``                   214.3             5,285.7        5,422.1
======  ==============  =======  ======  ================  =============  ===================

Note the ``m_*`` row at SS. Measured from the pin, the clock-to-output of 571.3 ps leaves 428.7 ps of the period, less than the 500 ps budget. Measured from the registers, as the budget is, the block uses 293.6 ps and the budget fits with 206.4 ps to spare. A chip that clocks the tone-mapping registers as described under Clock sees the second figure.

The models are written without the input driving cell, because the tool would otherwise add it to every arc through the clock pin.

Hand-off views
--------------

``make views`` writes the views from the final database into ``build/views``, with each mode and each corner in an OpenROAD session of its own.

=============  =====================================  ===========================================================================
View           File                                   Content
=============  =====================================  ===========================================================================
GDS            ``build/final/shp.gds``                Layout, written by the final stage, which the target depends on
Abstract LEF   ``shp.lef``                            Outline, signal pins, obstruction and the M9 supply pins
Netlist        ``shp.v``                              Scan-inserted netlist of the final database, without fill and tap cells
SPEF           ``shp.spef``                           Parasitics extracted from the final database with the kit's rules
SDC            ``shp_func.sdc``, ``shp_shift.sdc``    Functional mode with the scan ports, and scan shift
Liberty        ``shp_SS.lib``, ``shp_TT.lib``,        Timing model at each corner
               ``shp_FF.lib``
=============  =====================================  ===========================================================================

The target then reads every view back, each in a fresh process: the LEF and the netlist in OpenROAD, each Liberty model, and each mode's SDC with the netlist and the SPEF, in OpenSTA, and the GDS in KLayout. It fails when a view does not load or its log holds a warning or an error. Last, it writes the port timing table above to ``build/views/port_timing.txt``.

Use the hand-off SDC rather than the block's source constraints. The source constraints call a helper of the sign-off installation to find the reference register of each budget, and the hand-off SDC names that register directly.

Register ring
-------------

Connect the blocks in a chain. The ring master drives ``ring_in_*`` of block 0, ``ring_out_*`` of each block drives ``ring_in_*`` of the next, and ``ring_out_*`` of block 2 returns to the master. The blocks are identical and have no strap pins. A word is addressed to a block by its HOP field, which you set to the block's position on the ring.

=====  ======================  ================
Block  Position on the ring    HOP of its words
=====  ======================  ================
0      first after the master  0
1      second                  1
2      third                   2
=====  ======================  ================

Each block holds a word for exactly two ``ring_clk`` cycles, so every word returns to the master six cycles after the master drives it, whatever its HOP. The blocks before the addressed one decrement HOP, the addressed block acts on the word and sets DONE, and the blocks after it forward the word unchanged. A word sent with HOP 3 passes all three blocks and returns with DONE clear, which you can use to check the ring. You may send one word every cycle, and the responses return in order.

Resets
------

``rst_n`` resets the pixel domain and ``ring_rst_n`` the ring domain. Both are active low and may be asserted asynchronously. Each must stay asserted for at least 4 cycles of its own clock with that clock running, and each is released through a synchronizer inside the block. The interface description gives the first cycle after release in which each port accepts.

At power-up, assert both resets together and release ``rst_n`` no earlier than ``ring_rst_n``. Until the ring domain has seen a clock edge in reset, its update request holds a random value, and a pixel domain released earlier can take it as an update of undefined staging registers. After power-up you may apply either reset alone at any time, and the other domain keeps running.

After a pixel reset the block discards frames until a frame takes an update. If an update was pending during the reset, the first frame after it takes the update. Otherwise you must request an update, even if the staging registers are unchanged. After a ring reset the staging registers keep their values, but an update that had not been taken is lost. STATUS shows a pixel reset two or three ``ring_clk`` edges after it. After a ring reset it cannot show whether a pending update was taken, so write CTRL again.

Update procedure
----------------

Configure a block as follows. The same steps apply to each block, with HOP set to its position, and the three blocks may be updated in any order.

#. Write every staging register: LINE_WIDTH, FRAME_HEIGHT, ALONG0 to ALONG2, ACROSS0 to ACROSS2, CORING, OVERSHOOT, SHIFT and the 32 gain entries. The staging registers are undefined after power-up, so write all of them before the first update. Each write must return RESULT 0. RESULT 3 means that an earlier update is still pending, so wait for STATUS bit 8 to clear and write again.
#. Write 1 to CTRL. This returns RESULT 0 and raises the update request.
#. Read STATUS until bit 8 (PENDING) is clear. Bit 9 (CONFIGURED) set then means that the update has been taken. Bit 9 shows a pixel reset two or three ``ring_clk`` edges after it, so a reset in the last three ``ring_clk`` cycles before that read shows only in later reads. If bit 9 is clear, a pixel reset has cut the update short, so write CTRL again.

The update is taken at the start of a frame, so the stream must keep running. The first frame to start after the request has crossed to the pixel domain takes it. The frame before it finishes with the old values, including its last two rows, and the new frame uses the new values throughout. Bit 8 clears shortly after the new values have reached the output stage, right behind the previous frame's last output beat.

Narrower frames
---------------

Frames may follow each other with no idle cycle, except when a frame is narrower than the one before it. The previous frame's last two rows are completed by replica lines that run for two of its lines after its last TLAST beat, and the narrower frame must not complete a window before they end. When LINE_WIDTH goes from W1 to a smaller W2, at least W1 - W2 idle cycles must lie between the last TLAST beat of the wider frame and the TUSER beat of the narrower one. For example, going from 3,840 to 1,920 pixels needs 1,920 idle cycles. A narrower frame that starts earlier is discarded in full and sets STATUS bit 4 (EARLY_FRAME), while the wider frame's output completes. A frame of equal or greater width needs no gap.

Latency matching
----------------

The block delivers every output pair exactly L cycles after the beat that completes its windows. L is given in the specification (section Latency), and the testbench reports it as ``latency_cycles``. The completing beat of a pair comes two lines and one beat after the pair's own input beat. For the last pair of a line it is the replica beat in the cycle after TLAST, and for the last two rows it is a beat of the replica lines, which start in the cycle after the frame's last TLAST beat and run at one beat per cycle.

For a stream without idle cycles, every output pair therefore leaves 2B + 1 + L cycles after its own input beat, where B is LINE_WIDTH / 2. With 3,840-pixel lines that is 3,841 + L cycles. Match the next stage's chroma delay line to this figure. Idle cycles inside the two lines that follow a pair add to its delay, while idle cycles after a frame's last line do not delay its last two rows.

Scan
----

Every flip-flop except those of the two reset synchronizers is a scan flip-flop, and no chain crosses clocks. The chain lengths are those of run 23's final netlist, through which the scan shift simulation shifted every chain.

=====  ============  ==========  ================  =================
Chain  Clock         Flip-flops  Input             Output
=====  ============  ==========  ================  =================
0      ``clk``       764         ``scan_in[0]``    ``scan_out[0]``
1      ``clk``       764         ``scan_in[1]``    ``scan_out[1]``
2      ``clk``       763         ``scan_in[2]``    ``scan_out[2]``
3      ``clk``       763         ``scan_in[3]``    ``scan_out[3]``
4      ``clk``       763         ``scan_in[4]``    ``scan_out[4]``
5      ``clk``       763         ``scan_in[5]``    ``scan_out[5]``
6      ``clk``       763         ``scan_in[6]``    ``scan_out[6]``
7      ``ring_clk``  446         ``scan_in[7]``    ``scan_out[7]``
=====  ============  ==========  ================  =================

The scan pins are on the north edge (south in MX). ``scan_en`` and chains 0 to 6 are at the west end of the pin row, and chain 7 is at the east end beside the ring ports. To shift, assert ``scan_en`` and run both clocks at 100 MHz. ``scan_en`` is also the test enable of every clock gate, so the gates pass the clock while it is high. The shift budgets are given under Timing at the ports.

The chains are not linked across blocks. The chip's test controller must drive the eight chains of each block itself, and chain 7 of every block shifts on the shared ``ring_clk``.

Known limitations
-----------------

* The fakeram_256x128 macro has a typical-only Liberty view, so every figure that rests on it is an estimate. This covers the SRAM share of the power (38.6 mW of 65.6 mW in run 23) and the SRAM timing at SS and FF, which is taken from the typical view with a wider derate: 0.90 early and 1.10 late on the SRAM's cell delays, with its setup and hold checks raised by 10% (its 50 ps hold counts as 55 ps).
* The sign-off comparison of run 21's final netlist with the RTL proves 5,854 of 5,862 registers. The other 8 rest on 64 random runs of 20,000 cycles rather than a proof.
* Four mutants survive and change no port for any legal input: the early-frame flag on the shadow width, an extra load of a slot-0 unpack register, an end-of-line test on an empty queued entry, and repeated pushes of a row's line. All four rest on reasoning and on random runs against the model, not on a proof.
* The four-state simulation catches a reset synchronizer with its reset removed, but not a pipeline valid register whose reset is removed, because the long reset clears it anyway.
