Joaquinite-SHP integration notes
================================

The ISP carries three Joaquinite-SHP blocks, one for each camera pipe. Each block has its own pixel stream on ``clk``, from the denoise stage on its west edge to the tone-mapping stage on its east edge. The three blocks share ``ring_clk``, ``ring_rst_n`` and one register ring, through which software configures each of them. This page tells you how to connect, clock, reset and configure the blocks. The ports and registers are described in the Joaquinite-SHP interface description.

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

Clocks
------

``clk`` runs at 1.0 GHz and enters at the southmost pin of the west edge, at the southwest corner, where the ISP clock spine drops. The block's tree has an insertion delay of at most 350 ps and a skew of at most 80 ps at the slow corner, and you should balance the neighbouring stages' clock arrival with that insertion delay. The stream budgets are counted from the mean clock arrival at the block's registers.

==========  ============================================
Ports       Budget at the block boundary
==========  ============================================
``s_*``     400 ps input delay
``m_*``     500 ps output delay
``ring_*``  4.5 ns input and output delay
``scan_*``  4.5 ns input and output delay, in scan shift
==========  ============================================

``ring_clk`` runs at 100 MHz and is unrelated to ``clk``. Every crossing between the two is synchronized inside the block, so you need no phase relation between them. In scan shift both clocks run at 10 ns with ``scan_en`` high. In functional operation hold ``scan_en`` low.

Resets
------

``rst_n`` resets the pixel domain and ``ring_rst_n`` the ring domain. Both are active low and may be asserted asynchronously. Each must stay asserted for at least 4 cycles of its own clock with that clock running, and each is released through a synchronizer inside the block. The interface description gives the first cycle after release in which each port accepts.

At power-up, assert both resets together and release ``rst_n`` no earlier than ``ring_rst_n``. Until the ring domain has seen a clock edge in reset, its update request holds a random value, and a pixel domain released earlier can take it as an update of undefined staging registers. After power-up you may apply either reset alone at any time, and the other domain keeps running.

After a pixel reset the block discards frames until a frame takes an update. If an update was pending during the reset, the first frame after it takes the update. Otherwise you must request an update, even if the staging registers are unchanged. After a ring reset the staging registers keep their values, but an update that had not been taken is lost. In both cases STATUS shows where the block stands.

Update procedure
----------------

Configure a block as follows. The same steps apply to each block, with HOP set to its position, and the three blocks may be updated in any order.

#. Write every staging register: LINE_WIDTH, FRAME_HEIGHT, ALONG0 to ALONG2, ACROSS0 to ACROSS2, CORING, OVERSHOOT, SHIFT and the 32 gain entries. The staging registers are undefined after power-up, so write all of them before the first update. Each write must return RESULT 0. RESULT 3 means that an earlier update is still pending, so wait for STATUS bit 8 to clear and write again.
#. Write 1 to CTRL. This returns RESULT 0 and raises the update request.
#. Read STATUS until bit 8 (PENDING) is clear. Bit 9 (CONFIGURED) set then means that the update has been taken. If bit 9 is clear, a pixel reset has cut the update short, so write CTRL again.

The update is taken at the start of a frame, so the stream must keep running. The first frame to start after the request has crossed to the pixel domain takes it. The frame before it finishes with the old values, including its last two rows, and the new frame uses the new values throughout. Bit 8 clears shortly after the new values have reached the output stage, right behind the previous frame's last output beat.

Narrower frames
---------------

Frames may follow each other with no idle cycle, except when a frame is narrower than the one before it. The previous frame's last two rows are completed by replica lines that run for two of its lines after its last TLAST beat, and the narrower frame must not complete a window before they end. When LINE_WIDTH goes from W1 to a smaller W2, at least W1 - W2 idle cycles must lie between the last TLAST beat of the wider frame and the TUSER beat of the narrower one. For example, going from 3,840 to 1,920 pixels needs 1,920 idle cycles. A narrower frame that starts earlier is discarded in full and sets STATUS bit 4 (EARLY_FRAME), while the wider frame's output completes. A frame of equal or greater width needs no gap.

Latency matching
----------------

The block delivers every output pair exactly L cycles after the beat that completes its windows. L is given in the specification (section Latency), and the testbench reports it as ``latency_cycles``. The completing beat of a pair comes two lines and one beat after the pair's own input beat. For the last pair of a line it is the replica beat in the cycle after TLAST, and for the last two rows it is a beat of the replica lines, which start in the cycle after the frame's last TLAST beat and run at one beat per cycle.

For a stream without idle cycles, every output pair therefore leaves 2B + 1 + L cycles after its own input beat, where B is LINE_WIDTH / 2. With 3,840-pixel lines that is 3,841 + L cycles. Match the next stage's chroma delay line to this figure. Idle cycles inside the two lines that follow a pair add to its delay, while idle cycles after a frame's last line do not delay its last two rows.
