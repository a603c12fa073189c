Joaquinite-SHP specification
============================

Joaquinite-SHP sharpens the luma plane of one camera pipe. It takes a stream of two 10-bit pixels a cycle, keeps the four previous lines in eight 256x128 single-port SRAMs, and for every pixel forms a 5x5 window, finds the local edge direction and its coherence, filters along and across the edge, and adds the gained, cored and clamped detail back to the pixel. The block runs at 1.0 GHz on ASAP7 and is hardened as one flat macro of about 50,000 standard cells. Three copies sit in the ISP, one per pipe, on one register ring.

This document is the specification. The ports and registers are tabulated in the interface description, and the system view (ring, reset order, update procedure) is in the integration notes.

Names and units
---------------

Pixels are unsigned 10-bit integers (0 to 1023). A beat is one valid cycle of the stream and carries the pair of pixels 2k (TDATA bits 9:0) and 2k+1 (bits 19:10). Column x and row r count from zero at the top left. W is LINE_WIDTH in pixels, B = W/2 is the number of beats in a line, and H is FRAME_HEIGHT. The size parameter ``ORIENTATIONS`` (written N below) is 8 in this design. Widths written as signed are two's complement.

Stream
------

Input and output frames
~~~~~~~~~~~~~~~~~~~~~~~

A frame starts with a beat that has TUSER set and has H lines of B beats. The last beat of each line has TLAST set, and no other beat has. Lines may follow each other with no idle cycle, and so may frames. Idle cycles (``s_tvalid`` low) may occur anywhere.

The output frame has the same size and format. TUSER is set on its first beat (row 0, pair 0) and TLAST on the last beat of every line. In every cycle in which ``m_tvalid`` is low, ``m_tdata``, ``m_tuser`` and ``m_tlast`` are zero.

Completing beats
~~~~~~~~~~~~~~~~

The output pixels of pair k (columns 2k and 2k+1) of row r need input rows r-2 to r+2 and columns 2k-2 to 2k+3. The beat that completes them is:

* beat k+1 of input row r+2, for k < B-1 and r <= H-3,
* the replica beat of input row r+2, for k = B-1 and r <= H-3,
* beat k+1 or the replica beat of replica line 1, for r = H-2,
* beat k+1 or the replica beat of replica line 2, for r = H-1.

The block makes replica beats and replica lines itself. The replica beat of a line occupies the cycle after the cycle in which that line's TLAST beat is presented. The two replica lines of a frame start in the cycle after the frame's last TLAST. Each has B beats, presented in consecutive cycles, followed by its own replica beat, which coincides with the first beat of the next replica line. The replica lines use the width of the frame that they complete, even where the next frame has taken a new LINE_WIDTH. Beat 0 of a line, real or replica, completes nothing. Input rows 0 and 1 complete nothing, so they produce no output of their own.

If the frame's last TLAST beat is presented in cycle t, the completing beats of output row H-2 fall in cycles t+2 to t+B+1, those of row H-1 in cycles t+B+2 to t+2B+1.

Latency
~~~~~~~

The output beat of a pair leaves ``m_*`` exactly L cycles after its completing beat is presented at ``s_*`` (for a replica beat, after the cycle that it occupies). L is a constant of the design, 11 in the first pipeline cut, and never more than 21. The testbench checks it on every output beat and reports it as ``FIGURE latency_cycles``.

Throughput follows from the completing beats. A line of 3,840 pixels has 1,920 beats, and its 1,920 output beats are delivered in 1,920 consecutive cycles when the input line has no idle cycle.

Frame gap for a narrower frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Row 2 of the next frame must not complete a window before the previous frame's second replica line has ended. With the previous frame's width W1 and the next frame's width W2 < W1, at least W1 - W2 idle cycles must lie between the previous frame's last TLAST beat and the next TUSER beat. For W2 >= W1 no gap is needed.

The check is made at the TUSER beat, as follows. When the TUSER beat of a frame of B2 beats a line arrives and the replica lines of the previous frame still need R more cycles to present their last replica beat (R = 0 when none run), the frame is too early if R > 2 * B2. At the minimum gap R = 2 * B2 exactly.

Edge replication
~~~~~~~~~~~~~~~~

The window of pixel (x, r) is p(dx, dy) = P[clip(r+dy, 0, H-1)][clip(x+dx, 0, W-1)] for dx and dy from -2 to 2, where P is the input frame. Rows above the frame and columns outside the line repeat the nearest edge pixel. The replica lines repeat row H-1.

Errors
~~~~~~

The stream control recognizes these errors:

============  ========================================================================
STATUS bit    condition
============  ========================================================================
0             TLAST on a beat other than the last of its line (early TLAST)
1             no TLAST on the last beat of a line (missing TLAST)
2             TUSER on any beat but the first beat of a frame that is expected (early TUSER)
3             a beat without TUSER after the frame's last line (extra line)
4             a narrower frame that starts too early (see the frame gap above)
============  ========================================================================

On an error the block sets the STATUS bit, delivers no output beat of the broken frame after the one due in the cycle after the error beat (later beats already in the pipeline are dropped at the output), and discards input until the next TUSER beat, which starts the next frame as usual. An early TUSER is itself that next TUSER. A frame that is too early (bit 4) is discarded in full. An extra line breaks no frame: the frame before it is complete, and its replica lines and output continue.

Beats are discarded without an error before the first TUSER after a pixel reset, and whole frames are discarded without an error while the block is not configured (see the update below). A frame broken in its rows does not disturb output rows of the previous frame that are still being completed by replica lines.

The error bits are sticky. They are cleared by a pixel reset and by a frame that takes an update, at its TUSER beat. An error found at that same beat sets its bit.

Arithmetic
----------

Every step below is exact integer arithmetic, and every intermediate width in the RTL holds its full range, so no step wraps.

Gradient bank
~~~~~~~~~~~~~

The N orientations have angles theta_i = i * 180 / N degrees, i = 0 to N-1, measured from the x axis (to the right) towards the y axis (downwards). Kernel i is the 5x5 integer matrix

    K_i(dx, dy) = round(8 * (dx cos theta_i + dy sin theta_i) * exp(-(dx^2 + dy^2) / (2 * 1.25^2)))

where round() rounds half away from zero. The kernels are antisymmetric, K_i(-dx, -dy) = -K_i(dx, dy), so the response is taken over the twelve positions of the half plane (dy > 0, or dy = 0 and dx > 0):

    G_i = sum over the half plane of K_i(dx, dy) * (p(dx, dy) - p(-dx, -dy))

and the twelve differences are shared by all orientations. The magnitude is A_i = abs(G_i). With these kernels A_i is at most 33,759 for N = 6 and 8, and at most 35,805 for N = 10 and 12, so 16 bits hold it. The tables for every allowed N come from the script in ``model/shp_tables.py``. For N = 8 (rows dy = -2 to 2, columns dx = -2 to 2):

=====  ==========================================================================
i      K_i
=====  ==========================================================================
0      -1 -2 0 2 1 / -3 -4 0 4 3 / -4 -6 0 6 4 / -3 -4 0 4 3 / -1 -2 0 2 1
1      -2 -3 -2 0 1 / -4 -6 -2 2 2 / -4 -5 0 5 4 / -2 -2 2 6 4 / -1 0 2 3 2
2      -2 -3 -3 -1 0 / -3 -6 -4 0 1 / -3 -4 0 4 3 / -1 0 4 6 3 / 0 1 3 3 2
3      -2 -4 -4 -2 -1 / -3 -6 -5 -2 0 / -2 -2 0 2 2 / 0 2 5 6 3 / 1 2 4 4 2
4      -1 -3 -4 -3 -1 / -2 -4 -6 -4 -2 / 0 0 0 0 0 / 2 4 6 4 2 / 1 3 4 3 1
5      -1 -2 -4 -4 -2 / 0 -2 -5 -6 -3 / 2 2 0 -2 -2 / 3 6 5 2 0 / 2 4 4 2 1
6      0 -1 -3 -3 -2 / 1 0 -4 -6 -3 / 3 4 0 -4 -3 / 3 6 4 0 -1 / 2 3 3 1 0
7      1 0 -2 -3 -2 / 2 2 -2 -6 -4 / 4 5 0 -5 -4 / 4 6 2 -2 -2 / 2 3 2 0 -1
=====  ==========================================================================

Direction and coherence
~~~~~~~~~~~~~~~~~~~~~~~

The direction d is the index of the largest A_i, the lowest index on a tie. Kernel d measures the gradient, so the edge itself runs at theta_d + 90 degrees. The orthogonal response is A_o with o = (d + N/2) mod N. A_o <= A_d by construction.

The coherence c is 4 bits:

    c = 0                                          if A_d = 0
    c = min(15, floor(16 * (A_d - A_o) / A_d))     otherwise

which the RTL computes without a divider as the number of k in 1 to 15 with k * A_d <= 16 * (A_d - A_o).

Tap select
~~~~~~~~~~

The across-edge direction is (cos theta_d, sin theta_d) and the along-edge direction is (-sin theta_d, cos theta_d). Each is stretched by 1 / max(abs(x), abs(y)) so that tap t lies on ring t of the window, and tap t (t = 1, 2) is that vector times t, rounded half away from zero in each coordinate. Taps -1 and -2 are the negatives. For N = 8:

=====  ====================  ====================
d      across taps 1, 2      along taps 1, 2
=====  ====================  ====================
0      (1, 0), (2, 0)        (0, 1), (0, 2)
1      (1, 0), (2, 1)        (0, 1), (-1, 2)
2      (1, 1), (2, 2)        (-1, 1), (-2, 2)
3      (0, 1), (1, 2)        (-1, 0), (-2, 1)
4      (0, 1), (0, 2)        (-1, 0), (-2, 0)
5      (0, 1), (-1, 2)       (-1, 0), (-2, -1)
6      (-1, 1), (-2, 2)      (-1, -1), (-2, -2)
7      (-1, 0), (-2, 1)      (0, -1), (-1, -2)
=====  ====================  ====================

Band-pass filters
~~~~~~~~~~~~~~~~~

With the signed 8-bit coefficients ALONG0 to ALONG2 and ACROSS0 to ACROSS2, and taps u1, u2 along and v1, v2 across the edge:

    F_along  = ALONG0 * p(0, 0)  + ALONG1 * (p(u1) + p(-u1))  + ALONG2 * (p(u2) + p(-u2))
    F_across = ACROSS0 * p(0, 0) + ACROSS1 * (p(v1) + p(-v1)) + ACROSS2 * (p(v2) + p(-v2))

Each lies within +-654,720 (21 bits signed). A band-pass setting has a zero sum (ALONG0 + 2 ALONG1 + 2 ALONG2 = 0), but any values are accepted.

Gain and coring
~~~~~~~~~~~~~~~

The gains are unsigned Q2.6 values from the two 16-entry tables, indexed by the coherence: g_along = GAIN_ALONG[c], g_across = GAIN_ACROSS[c]. The detail is

    D = g_along * F_along + g_across * F_across

in units of 1/64 of the filter output, within +-333,907,200 (30 bits signed). Coring with the threshold T = CORING * 64 gives::

    E = 0         if |D| <= T
    E = D - T     if D > T
    E = D + T     if D < -T

Clamp, shift and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With S = SHIFT (0 to 15), the sharpened value is formed at the scale 2^S:

    V  = p(0, 0) * 2^S + E
    lo = (min3 - OVERSHOOT) * 2^S
    hi = (max3 + OVERSHOOT) * 2^S
    V' = min(max(V, lo), hi)

where min3 and max3 are the minimum and maximum of the 3x3 neighbourhood (dx, dy from -1 to 1, the pixel itself included), after edge replication. The output pixel is

    y = sat(floor((V' + 2^(S-1)) / 2^S))   for S >= 1
    y = sat(V')                            for S = 0

with sat() limiting to 0 to 1023. The division is an arithmetic right shift, so halves round up (towards plus infinity). A typical setting is S = 10 with the filters scaled to 16 and unity gain (64).

Register ring
-------------

The ring is a one-word-a-cycle daisy chain through the three blocks, clocked by ``ring_clk``. Each block registers ``ring_in_valid`` and ``ring_in_data``, acts on the word in the next cycle, and drives ``ring_out_*`` from a second register, so a word takes exactly two ``ring_clk`` cycles through a block. In a cycle with ``ring_out_valid`` low, ``ring_out_data`` is zero.

Ring word
~~~~~~~~~

=======  =========  ==================================================================
bits     field      meaning
=======  =========  ==================================================================
31:30    COMMAND    1 read, 2 write, 0 and 3 reserved
29:28    HOP        blocks to pass before the word is acted on
27       DONE       set by the block that acted on the word
26:25    RESULT     0 done, 1 unknown address or command, 2 value out of range, 3 refused
24       reserved   forwarded unchanged
23:16    ADDRESS    register address
15:0     DATA       write data, or read data on return
=======  =========  ==================================================================

A block forwards a word with DONE set unchanged. A word with DONE clear and HOP not zero is forwarded with HOP decremented. A word with DONE clear and HOP zero is acted on and forwarded with DONE set and RESULT filled in. A read returns the register in DATA. A write that is refused or out of range leaves the register unchanged, and every write returns its own DATA. A word with a reserved command, or an unknown address, returns RESULT 1 and its own DATA. The three identical blocks need no strap pins because the sender sets HOP to the position of the block on the ring.

Registers
~~~~~~~~~

The registers are listed with their addresses and ranges in the interface description. LINE_WIDTH, FRAME_HEIGHT, the six coefficients, CORING, OVERSHOOT, SHIFT and the two gain tables are staging registers in the ring domain, with no reset, so no reset can change them while the pixel domain may copy them. They read back as written and are undefined until first written, so software writes every one of them before the first update. CTRL and STATUS are not staged.

Update
~~~~~~

The pixel domain works from shadow copies of the staging registers. Writing CTRL with bit 0 set raises the update request. The request, a copy-busy level and an acknowledge cross between the domains through synchronizers:

1. The ring sets ``update_request``. From then on the update is pending.
2. The next frame whose TUSER beat is accepted while the synchronized request is high, and neither busy nor the acknowledge is set, takes the update. At that beat LINE_WIDTH and FRAME_HEIGHT load into the stream control, busy is set, the block becomes configured and the error bits clear.
3. The datapath shadows load behind the last window of the previous frame: a load token enters the window stage in the cycle after the previous frame's last window (its last replica beat, or at once if no earlier window is still to come) and passes stage by stage down the pipeline. Each stage's shadows load as the token passes, so every output pixel of the previous frame, its replica lines included, uses the old values and every pixel of the new frame the new ones.
4. When the token has passed the last stage, busy clears and the acknowledge is set.
5. The ring clears the request on seeing the acknowledge, and the pixel domain clears the acknowledge on seeing the request low.

The update is pending while the request, the synchronized busy or the synchronized acknowledge is high, and for 3 ``ring_clk`` cycles after the request falls. The extra cycles cover a pixel reset that clears the acknowledge while the request's fall is still crossing, in which case a frame can take the request once more. While it is pending, every staging write and every write of CTRL bit 0 is refused (RESULT 3). The shadows therefore never see a staging register change while they copy it, and the token does not depend on the new frame being well formed, so a frame broken by a wrong LINE_WIDTH still completes the update and software can correct the width.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` (1.0 GHz) clocks the whole pixel domain and the SRAMs. ``ring_clk`` (100 MHz) clocks the ring node, the staging registers and the ring side of the handshake. The two are unrelated. The crossings are the update request (ring to pixel), busy, acknowledge, configured and the five error bits (pixel to ring), each through a two-stage ``shp_sync``, and the staging registers, which are read by the pixel domain only while the synchronized request holds them stable. In scan shift mode both clocks run at 10 ns with ``scan_en`` high. The shift constraints time ``scan_en`` from its 4.5 ns budget against each clock to the SE pins and clock-gate test enables of that clock's registers, at every corner, and the 1 ns bounds on the crossings start at the registers, so that they do not cut the budget of ``scan_en`` where it reaches the other clock's registers.

Resets
~~~~~~

``rst_n`` resets the pixel domain and ``ring_rst_n`` the ring domain. Both are active low, asserted asynchronously and released through a ``shp_reset_sync`` in their own domain (two flip-flops), and the logic behind them uses synchronous reset. The minimum length of each is 4 cycles of its own clock with that clock running. That covers the reset synchronizer and the two-stage synchronizers of the other domain's levels, which are not reset and have settled by the end of a reset of that length.

A pixel reset clears the stream control, the line buffer control, the pipeline valid bits, busy, the acknowledge, the configured flag and the error bits. It leaves the ring domain alone. A pending update is taken again by the first frame after the reset if the ring has not yet seen the acknowledge, and otherwise the block stays unconfigured, discarding frames, until software requests another update. STATUS shows which from two or three ``ring_clk`` edges after the reset.

A ring reset clears the ring node, including words in flight, and the update request. It leaves the staging registers and the pixel domain alone. An update that the pixel domain has already taken completes, and its busy level keeps further staging writes refused until it has. An update not yet taken may be taken in the few cycles that the request needs to cross. Either way the shadows copy staging registers that cannot change during the copy, so a frame is processed with the old or the new configuration, never a mixture.

At power-up the update request is undefined until the ring domain has seen a ``ring_clk`` edge in reset, so ``rst_n`` must not be released before ``ring_rst_n``. Releasing both together is allowed.

While a domain's reset is asserted and for 2 cycles of its clock after the reset is released, its ports accept nothing: stream beats and ring words presented then are ignored, and ``m_tvalid`` and ``ring_out_valid`` are low from the first edge of their clock after the reset is asserted. A beat or word presented 3 or more cycles after release is accepted, and a TUSER presented then takes a pending update.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop except those of the two reset synchronizers is a scan flip-flop. Eight chains are stitched after placement: chains 0 to 6 on ``clk``, balanced, and chain 7 on ``ring_clk``, so no chain crosses clocks. ``scan_en`` selects shift and is the test enable of every clock gate. Clock gates (``shp_clock_gate``) gate each pipeline stage by its valid bit, the line buffer packing and unpacking registers, the shadows and the staging registers. A gate that clocks registers with a synchronous reset is enabled during reset.

Line buffer
-----------

Organization
~~~~~~~~~~~~

The eight macros form four line slots of two macros. Word w of a line holds pixels 12w to 12w+11 in bits 119:0 (pixel 12w+j in bits 10j+9:10j) and lives in macro w mod 2 of its slot at address w/2. A 4,096-pixel line needs 342 words, 171 in each macro. Rows are written into slots in rotation: a row that ends without error advances the slot pointer, and the row after a broken row reuses the broken row's slot. The rotation runs on across frames.

While input row r+2 arrives, the slots hold rows r-2 to r+1. Row r+2 is written into the slot of row r-2, each word after that word's last read. Each write waits in a holding register and is written in the first cycle in which its macro has no read, so a macro never has more than one access in a cycle. The replica lines read only the slots, and since they start no later than the next frame's row 0 and the slot pointer advances only on complete rows, every slot is read before it is written again.

Access schedule
~~~~~~~~~~~~~~~

Every line that completes windows (rows 2 to H-1 and the two replica lines) reads its buffered rows one word at a time, and all the slots it uses are read in the same cycle at the same address. Rows 2 and 3 of a frame and the second replica line skip the slots whose rows they do not use. Each slot has a capture register and an unpack register, and the window stage takes the column pair of the current beat from the unpack register. At most two words per slot are held or in flight ahead of the beat that uses them. A read is decided one cycle before its access, from registered state and the take of that cycle, so the macro's address, write enable and chip enable come from registers. The chip enable of a conditional read (below) passes one gate with the take of its own cycle. The read data is valid in the cycle after the access and is registered in that cycle, into the unpack register when it is empty and otherwise into the capture register.

With two words already held, the next read may go out only in the cycle of a beat that frees a place, that is the last beat of a word. For a replica line that beat is certain. For a live line the read is conditional and is cancelled if the beat does not arrive, in which case it is tried again in the next cycle. In a line with no idle cycle, word w+2 is therefore read in the cycle in which the last beat of word w is at stage 1, six cycles before its first beat is used.

A completed word goes into the holding register of its side (even or odd word) at the end of the cycle of its last beat and is written two cycles later, unless a read of the same macro falls in that cycle. Reads always go first, and the write slips by a cycle. Because each side has its own holding register, two words that complete in consecutive cycles (a last word of one beat) never collide.

A line is queued at the first beat of the row before it, so its newest row is still being stored. Such a line reads word w only after word w of that row has been completed and written, and no line reads a word while it waits in a holding register. This rule matters after a long gap between frames, when the second replica line ends long before row 1 of the next frame has been stored. The oldest row of a line is overwritten by the live row, word w after word w has been read for the current line, because that read precedes the first beat of word w.

At a line turn the next line's first two words are read while the last words of the current line are written into the slot that the next line reads as its newest row. The table gives the access cycles for each length k of the last word (k = B - 6(N-1) for a line of B beats and N words), counted from the cycle t in which the TLAST beat is at stage 1, with no idle cycle.

===  ==============================  ==============================  ================
k    reads of the next line,         writes of words N-2 and N-1     write slip
     words 0, 1 and 2                                                (cycles)
===  ==============================  ==============================  ================
1    t-1, t, t+6                     t+1, t+2                        2
2    t-2, t, t+6                     t (t+1 for odd N), t+2          2 (3 for odd N)
3    t-3, t, t+6                     t-1, t+2                        2
4    t-4, t, t+6                     t-2, t+2                        2
5    t-5, t, t+6                     t-3, t+2                        2
6    t-6, t, t+6                     t-4, t+2                        2
===  ==============================  ==============================  ================

Over all legal widths with no idle cycle, a write therefore waits at most one cycle behind a read. This happens only for a last word of two beats and an odd word count, which are the widths of 4 modulo 24 pixels (52, 76, and so on up to 4,084). The tightest read is the next line's word 0 for k = 1. It is read in cycle t-1 and goes from the macro output straight into the unpack register at the end of cycle t, one cycle before its first beat is at stage 1. For every other k it waits at least one cycle in the capture register, and 4,096 pixels (k = 2 with an even word count) is such a width.

With idle cycles the conditional read of a word is repeated until its beat arrives, and it can hold off the write of the word before it on the same side for that time. The beat that it waits for completes a word of the other side, so neither holding register overflows.

The replica lines of a frame follow the same schedule, counted from the frame's last TLAST and with every read certain because a replica beat comes in every cycle. Beside them, rows 0 and 1 of the next frame are written into the slots of rows H-4 and H-3 when no frame broke in between. Each word of row 0 is written at least two cycles after its last beat, which is no earlier than the same beat of the first replica line, and row 1 begins no earlier than the second replica line because of the frame gap rule. Both replica lines have therefore read every word of those slots before it is overwritten, and a write that meets a replica read of the same macro slips by a cycle as above. When the next frame starts at the minimum gap, row 2 begins in the cycle of the second replica line's last replica beat, and its first two words are read at the end of that line exactly as at a line turn. Row 1 of the new frame, its newest row, has completed its words 0 and 1 at least four cycles before they are read, so the rule above does not delay them.

Pipeline
--------

Stage registers carry the stage in their names (``st01_`` to ``st11_``). Stage 1 is the input register and stage 2 the window register. Stages 3 to 11, whose paths start at the window register or later, must each use 75% to 100% of the period at the slow corner on the routed database. The first cut:

=====  ======================================================================
stage  work
=====  ======================================================================
1      input register, counters, line buffer read and write requests
2      live row joined with the four unpacked rows, edge replication, window
3      the twelve differences, kernel products as carry-save trees; 3x3 min/max
4      final adds and absolute values of the N responses
5      argmax, orthogonal response, direction register (cloned after placement when timing needs it)
6      coherence from the ratio; tap select and filter pre-adds in parallel
7      coefficient products
8      filter sums; gain table lookup
9      gain products
10     detail sum and coring
11     add to the centre pixel, clamp, round, saturate, output register
=====  ======================================================================

The first placed timing moves the cuts. The latency cap of 21 cycles leaves room to split a stage that cannot meet 1 GHz, provided each half keeps 750 ps of logic.

Floorplan and clocking
----------------------

The main sizes follow from the cell area after scan replacement and the SRAM area. At 54% starting utilization the core area is (cells + SRAMs) / 0.54, and the core is 1.8 times as wide as it is tall. The figures below are from the floorplan stage of the frozen RTL.

=========================================  ==========================
Item                                       Value
=========================================  ==========================
Standard cells after synthesis             44,092 cells, 5,846.2 um2
Scan replacement of 5,789 flip-flops       +422.0 um2
Standard cells after scan replacement      6,268.2 um2
SRAMs (8 x 16.72 x 84 um)                  11,235.8 um2
Core area at 54%                           17,504.0 / 0.54 = 32,415 um2
Core, rounded to whole rows and sites      242.352 x 133.920 um (32,455.8 um2)
Aspect ratio and starting utilization      1.81, 53.9%
Core margin on each side                   2.16 um
Die                                        246.672 x 138.240 um (34,100.0 um2)
=========================================  ==========================

The core height is the row height (0.27 um) times 496 rows, and the width is a whole number of 0.054 um sites, so the utilization comes out slightly under 54%.

The SRAMs stand in one row flush with the north core edge, from the west edge eastwards, as four line slots. In each slot the west macro is placed R180 and the east one MX, so their pins face a shared channel of about 16 um with the clock and control pins at its south end. The row is 4 x (2 x 16.72 + 16) = 197.8 um wide and 84 um tall. The line buffer's packing and unpacking registers fill the channels of the row. The datapath is placed under the row from slot 2 eastwards and east of the row, with the pipeline stacked from north to south rather than strung from west to east: the line-buffer control under slot 2, the window under slots 2 and 3, the gradient bank in a band under slots 2 to 4, direction and tap select east of the row, and the filters and the gain and clamp in a band along the south edge, with the output registers at its east end. The southwest quarter holds little logic. The placer is left to this shape because a lower density that filled the strip from the west end cost 10% of wire and about 45 ps of setup. The ring node's ports and synchronizers sit in the northeast corner under the ring pins, and its gain registers next to the shadow registers that they feed.

The stream inputs are on the west edge below y = 50 um, under the SRAM row, because the west macro's obstruction covers the edge above it. ``clk`` is the southmost west pin with ``rst_n`` next to it. The outputs are on the east edge, south half, and the ring and scan ports on the north edge, east of the SRAM row.

The ``clk`` root is a BUFx16f buffer at the pin in the southwest corner, and the tree builder's upper levels form the trunk from there to the datapath strip and the channels. The tree builder adds no dummy loads, because a leaf net with one would escape the balancing and splitting below. Every clk net has a rule of minimum width at double spacing on M4 to M7, not a double width, because 0.064 um is not in the width table of M6 and M7. The rule keeps signal wires off the clock wires, whose extracted capacitance otherwise changes by up to 40% between two detailed routes of the same tree. The ring_clk nets keep the default spacing, since their 32 gated gain trees meet at the ring node and ring_clk runs at 100 MHz. Clock nets are routed on M4 to M7 only, since M2 and M3 have 1.9 to 2.4 times M5's resistance and the run 11 trunk ran 66 um on M2. Each stage clock gate that clocks more than 128 flip-flops is split by x into copies of at most 128, each placed at the centre of its flip-flops, so that no gated branch runs back across the strip. Every tree net whose loads are registers alone is split among copies of its buffer when it spans more than 27 um, or halved by x when a sink's slew exceeds 40 ps at SS on the estimate, so that the ECO stage, whose limits are 30 um and 55 ps on extracted parasitics, splits none. A leaf buffer that stands more than 10 um from the centre of its registers is moved to that centre, because the tree builder puts the leaf buffers of a gated tree at the nodes of its own pattern, up to 57 um from their registers, where the routed leaf wire reached 71 ps of slew. Each clock gate's registers and each ungated leaf's registers are then moved as a group, through a buffer of their own on another ungated tree net, until every group lies between 250 and 305 ps at the stage's estimate, which leaves 45 ps under the insertion limit and 25 ps under the skew limit. The estimate uses M5's resistance and 0.117 fF/um, the capacitance at which it matches the extraction of routed clk nets at double spacing on average. Once the tree is built, the scan chains are ordered again by tree leaf, so that most shift paths launch and capture on one leaf buffer. Every SRAM clock pin (25 fF) has its own buffer beside it, fed from the ungated tree net that clocks the SRAM about 40 ps ahead of the mean arrival at the registers that drive its inputs, to ease their 50 ps input hold. ``ring_clk`` has its root buffer at its north pin and a tree of its own.

Hold is repaired to a margin above the constraints' 10 ps of hold uncertainty, in three stages. The tree and global-route stages time the clock on the estimate, so their margin covers how far the routed clock moves hold slack against it. Over the hold paths with less than 40 ps of slack at FF, the routed tree of the trial run 19a took no more than 7.1 ps of it on 99% of the paths and 14.3 ps at worst (release 1.0: 15.8 and 31.4 ps), so the margin is 8 ps, and the repairs on routed parasitics take the rest. Release 1.1's layout (run 21) bore this out: its final database moved 99% of those paths by at most 5.2 ps against the tree stage's estimate. The ECO stage repairs on the extraction of the routed database and then routes every net again. It also repairs the hold paths from ``scan_en``, which the functional constraints hold low: it releases ``scan_en`` with the shift mode's minimum delay of 0 against each clock's mean arrival and no maximum, so that those paths join its hold repair with no setup check. In run 17 that reroute cost the paths that the stage did not repair at most 7.4 ps of hold slack, so its margin is 8 ps too. About 1,500 scan shift paths launch and capture on one leaf buffer with 13.5 ps of slack at FF (28.7 ps of clock-to-output against 4.9 ps of hold time and the uncertainty), over both margins, so they take no hold cell.

Insertion delay is at most 350 ps over every sink, and skew at most 80 ps over each clock's flip-flops. Both are read at the slow corner with the 5% late derate on every arrival, so they are the figures that timing uses. Signal routing uses M1 to M7. The power grid has rails on M1 and M2, straps on M5 and M6 and over the SRAMs, and a mesh on M8 and M9 with the supply pins on M9, sized for 3% static drop at the slow corner with 2 mW for each SRAM.
