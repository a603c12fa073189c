Joaquinite-SHP interface description
====================================

Joaquinite-SHP has two clock domains. The pixel domain runs on ``clk``, takes a stream of luma pairs and delivers the sharpened pairs in the same format. The ring domain runs on ``ring_clk`` and holds the node of the register ring, the staging registers and STATUS. You change the configuration by writing the staging registers over the ring and requesting an update, and the pixel domain copies them at the next start of frame. This page describes what you see at the ports and registers. The arithmetic, the completing beats and the stream errors are defined in the Joaquinite-SHP specification, which this page cites by section.

Ports
-----

Every input goes straight into a register and every output comes straight from one. An edge below is a rising edge of the port's clock.

==================  ===  =====  ============  ===========================================================  ============================================================================
Port                Dir  Width  Clock         Meaning                                                      In and after reset
==================  ===  =====  ============  ===========================================================  ============================================================================
``clk``             in   1                    Pixel clock, 1.0 GHz
``rst_n``           in   1      none          Pixel-domain reset, active low                               Asserted asynchronously, released through a synchronizer
``s_tvalid``        in   1      ``clk``       Input beat valid                                             Ignored while ``rst_n`` is low and at the first two edges after release
``s_tdata``         in   20     ``clk``       Pixel 2k in bits 9:0, pixel 2k+1 in bits 19:10
``s_tuser``         in   1      ``clk``       Start of frame
``s_tlast``         in   1      ``clk``       End of line
``m_tvalid``        out  1      ``clk``       Output beat valid                                            Low from the first edge after ``rst_n`` is asserted
``m_tdata``         out  20     ``clk``       Same format as ``s_tdata``                                   Zero whenever ``m_tvalid`` is low
``m_tuser``         out  1      ``clk``       First beat of an output frame                                Zero whenever ``m_tvalid`` is low
``m_tlast``         out  1      ``clk``       Last beat of an output line                                  Zero whenever ``m_tvalid`` is low
``ring_clk``        in   1                    Ring clock, 100 MHz, unrelated to ``clk``
``ring_rst_n``      in   1      none          Ring-domain reset, active low                                Asserted asynchronously, released through a synchronizer
``ring_in_valid``   in   1      ``ring_clk``  Ring word valid                                              Ignored while ``ring_rst_n`` is low and at the first two edges after release
``ring_in_data``    in   32     ``ring_clk``  Ring word
``ring_out_valid``  out  1      ``ring_clk``  Ring word valid                                              Low from the first edge after ``ring_rst_n`` is asserted
``ring_out_data``   out  32     ``ring_clk``  Ring word                                                    Zero whenever ``ring_out_valid`` is low
``scan_en``         in   1      none          Scan shift enable, also the test enable of every clock gate  Must be low in functional operation
``scan_in``         in   8      see below     Scan chain inputs
``scan_out``        out  8      see below     Scan chain outputs                                           Tied low in the RTL
==================  ===  =====  ============  ===========================================================  ============================================================================

Scan chains 0 to 6 are clocked by ``clk`` and chain 7 by ``ring_clk``. The chains are stitched after placement, so in the RTL ``scan_in`` is unused and ``scan_out`` is tied low.

Pixel stream
------------

A frame starts with a beat that has ``s_tuser`` set and has FRAME_HEIGHT lines of LINE_WIDTH / 2 beats. The last beat of every line has ``s_tlast`` set. You may leave idle cycles anywhere, and a line or a frame may start in the cycle after the previous one ends. There is no back-pressure, so every beat presented with ``s_tvalid`` high is taken.

The output frame has the same size and format. ``m_tuser`` is set on its first beat (row 0, pair 0) and ``m_tlast`` on the last beat of every line. Each output beat leaves exactly L cycles after the beat that completes its windows. The specification defines the completing beats, including the replica beat after each line and the two replica lines after each frame (section Completing beats), and gives L (section Latency).

Input before the first TUSER beat after a pixel reset is discarded without an error. Whole frames are discarded while the block is not configured, which it becomes when a frame takes an update after the last pixel reset. The stream errors, the frames that they break and the STATUS bit that each sets are given in the specification (section Errors).

Register ring
-------------

The ring carries one 32-bit word per ``ring_clk`` cycle. A word sampled at edge n leaves on ``ring_out_*`` after edge n + 1, so it spends exactly two cycles in the block. Words may follow each other in consecutive cycles and are never reordered.

Ring word
~~~~~~~~~

=====  ========  ================================================
Bits   Field     Meaning
=====  ========  ================================================
31:30  COMMAND   1 read, 2 write, 0 and 3 reserved
29:28  HOP       Blocks still to pass before the word is acted on
27     DONE      Set by the block that acted on the word
26:25  RESULT    Filled in by the block that acted on the word
24     reserved  Passed through unchanged
23:16  ADDRESS   Register address
15:0   DATA      Write data, or read data on return
=====  ========  ================================================

Each word leaves the block as the following table shows.

========================  ============================================
Word                      Leaves the block as
========================  ============================================
DONE set                  Unchanged
DONE clear, HOP not zero  Unchanged except HOP, which is decremented
DONE clear, HOP zero      Acted on, with DONE set and RESULT filled in
========================  ============================================

An acted-on word keeps COMMAND, HOP, bit 24 and ADDRESS. Its DATA holds the register value after a successful read and the word's own DATA in every other case, including every write.

Results
~~~~~~~

======  ============  ====================================================================================
RESULT  Name          Returned for
======  ============  ====================================================================================
0       done          A read of a register, an accepted write, or a CTRL write with bit 0 clear
1       unknown       A reserved command, an address with no register, or any write to STATUS
2       out of range  A write whose DATA is outside the register's range
3       refused       A staging register write, or a CTRL write with bit 0 set, while an update is pending
======  ============  ====================================================================================

When more than one code applies, the lowest nonzero code is returned. An out-of-range write therefore gets RESULT 2 even while an update is pending. A write that returns anything but 0 changes no register. Reads are never refused.

Registers
---------

Every staging register reads back the value last written to it. The staging registers have no reset, are undefined until written, and keep their values through both resets, so you must write all of them before the first update.

============  =============================  ======  ==========  ==========================================  =======================================================
Address       Register                       Access  Reset       Range of DATA                               Meaning
============  =============================  ======  ==========  ==========================================  =======================================================
0x00          CTRL                           W       reads 0     0 or 1                                      Bit 0 (UPDATE) requests an update
0x01          STATUS                         R       see STATUS                                              Stream errors and update state
0x02          LINE_WIDTH                     RW      none        Even, 32 to 4,096                           Pixels in a line
0x03          FRAME_HEIGHT                   RW      none        4 to 4,096                                  Lines in a frame
0x04 to 0x06  ALONG0 to ALONG2               RW      none        -128 to 127, with bits 15:8 equal to bit 7  Along-edge coefficients of the centre, tap 1 and tap 2
0x07 to 0x09  ACROSS0 to ACROSS2             RW      none        -128 to 127, with bits 15:8 equal to bit 7  Across-edge coefficients of the centre, tap 1 and tap 2
0x0A          CORING                         RW      none        0 to 65,535                                 Coring threshold in filter output units
0x0B          OVERSHOOT                      RW      none        0 to 1,023                                  Clamp allowance in pixel codes
0x0C          SHIFT                          RW      none        0 to 15                                     Final right shift
0x10 to 0x1F  GAIN_ALONG0 to GAIN_ALONG15    RW      none        0 to 255                                    Along-edge gain (Q2.6) for coherence 0 to 15
0x20 to 0x2F  GAIN_ACROSS0 to GAIN_ACROSS15  RW      none        0 to 255                                    Across-edge gain (Q2.6) for coherence 0 to 15
============  =============================  ======  ==========  ==========================================  =======================================================

Every other address has no register. The specification (section Arithmetic) defines how the pixel domain uses each value.

STATUS
~~~~~~

==========  =============  ==================================================================
Bit         Name           Meaning
==========  =============  ==================================================================
0           EARLY_TLAST    Sticky stream error
1           MISSING_TLAST  Sticky stream error
2           EARLY_TUSER    Sticky stream error
3           EXTRA_LINE     Sticky stream error
4           EARLY_FRAME    Sticky stream error, set by a narrower frame that starts too early
8           PENDING        An update is pending, and staging writes and updates are refused
9           CONFIGURED     A frame has taken an update since the last pixel reset
7:5, 15:10                 Read as zero
==========  =============  ==================================================================

The error bits are cleared by a pixel reset and by the TUSER beat of a frame that takes an update. An error detected at that same beat sets its bit. Bits 4:0 and 9 are pixel-domain flags seen through two-stage synchronizers, so a change shows in STATUS two or three ``ring_clk`` edges after it happens. Bit 8 is formed in the ring domain.

Updating the configuration
--------------------------

A write of 1 to CTRL raises the update request at the ``ring_clk`` edge that loads the write's response into ``ring_out_data``. From that edge on, the update is pending and STATUS bit 8 is set.

The request crosses to the pixel domain through a two-stage synchronizer. A TUSER beat sampled at the third ``clk`` edge after the request edge or later takes the update, provided that the block accepts it as the start of a frame. A beat sampled at the second edge may take it or leave it to the next frame, and a beat sampled earlier never takes it. At the taking beat, LINE_WIDTH and FRAME_HEIGHT load into the stream control, the error bits clear and the block becomes configured. The other values load stage by stage behind the previous frame's last window, so every output pixel of the previous frame, its replica lines included, uses the old values and every output pixel of the new frame uses the new ones.

Once the new values have reached the output stage, the pixel domain raises its acknowledge, the ring drops the request, and the acknowledge is withdrawn. STATUS bit 8 clears within 10 ``ring_clk`` cycles after the new values reach the output stage, which happens right behind the previous frame's last output beat. The ring keeps bit 8 set for three ``ring_clk`` cycles after the request falls, because a pixel reset can let a frame take the request again before its fall has crossed.

Only a frame takes an update. While no TUSER beat arrives, the update stays pending and every staging write is refused.

Resets
------

Each reset is asserted asynchronously and released through a two-flip-flop synchronizer in its own domain. The integration notes give the minimum lengths and the order at power-up (section Resets). While a reset is asserted, and at the first two edges of its clock after release, the domain's input port ignores what you present. A beat or word sampled at the third edge after release or later is accepted, and a TUSER beat sampled there takes an update that was pending during the reset.

A pixel reset clears the stream control, the line buffer control, the pipeline, the copy in flight, the acknowledge, the configured flag and the error bits. Output beats still in the pipeline are lost. The ring domain and the staging registers are not affected.

A ring reset clears the ring node with any words in it, the update request and the pending state. A word that is in the node's input register when the reset is asserted is dropped without effect. A word that has already been acted on keeps its effect, and its response stays on ``ring_out_*`` until the first edge after ``ring_rst_n`` is asserted. The staging registers and the pixel domain are not affected.

Resets during an update
~~~~~~~~~~~~~~~~~~~~~~~

====================================================  ============================================================================================================================================================================================================================
Case                                                  Outcome
====================================================  ============================================================================================================================================================================================================================
Pixel reset before the ring has seen the acknowledge  The request is still high. The first frame accepted after the reset takes the update again, and the update completes normally.
Pixel reset after the ring has seen the acknowledge   The block stays unconfigured with bits 8 and 9 clear and discards frames. You must write CTRL again.
Pixel reset while the request's fall is crossing      A frame may take the request once more. That copy completes with unchanged staging values, because bit 8 stays set until its busy level has been seen.
Ring reset before a frame has taken the update        The update is lost, unless a frame takes it in the few ``clk`` cycles that the request's fall needs to cross. Write CTRL again.
Ring reset while a frame is copying                   The copy completes with the new values. Bit 8 stays set until it has, so writes are refused meanwhile.
Ring reset after the acknowledge                      The update is complete. Bit 8 clears once the acknowledge has been withdrawn.
Both resets together                                  Each domain behaves as described above. The block usually ends unconfigured, but if the pixel domain leaves reset before the ring reset has cleared the request, a frame can take the update, which then completes normally.
====================================================  ============================================================================================================================================================================================================================

In every case a frame is processed with the old or the new configuration, never a mixture, because no staging register can change while the pixel domain copies it. After a reset that may have cut an update short, you can simply write CTRL again, since a second copy of unchanged staging registers does no harm.

Requests that meet
------------------

===================================================  ==============================================================================================================================================================================================================================
Requests                                             Outcome
===================================================  ==============================================================================================================================================================================================================================
Ring write while an update is pending                Staging writes and CTRL writes with bit 0 set return RESULT 3 and change nothing. Reads and CTRL writes of 0 are answered as usual.
Out-of-range write while an update is pending        RESULT 2.
STATUS read while a pixel-domain bit sets            The read returns the old or the new value of the bit, depending on whether the change has passed the synchronizer. Bits that set together may show in successive reads. The error bits are sticky, so a later read shows them.
Stream error at the TUSER beat that takes an update  The error bit is set, because the set wins over the clear.
CTRL write and a TUSER beat in nearby cycles         The beat takes the update if it is sampled at the third ``clk`` edge after the request edge or later. Otherwise the next frame takes it.
TUSER during the previous frame's replica lines      The beat starts the next frame. The replica lines continue with the previous frame's width while the new frame's rows 0 and 1 are written, and the previous frame's output ends before the new frame's first output beat.
TUSER of a narrower frame before the minimum gap     The new frame takes the pending update, is discarded in full and EARLY_FRAME is set. The previous frame's output completes. The integration notes give the gap (section Narrower frames).
Frame taking an update during replica lines          The replica lines keep the old width, and the previous frame keeps the old values to its last output pixel. The new frame uses the new values throughout.
Read and write on one SRAM macro in one cycle        Not visible at the ports. The line buffer holds the write in a holding register and performs it in the first cycle without a read on that macro, so no macro is accessed twice in a cycle.
Pixel reset and ring reset together                  Both domains reset as described in Resets. After power-up the release order is free.
===================================================  ==============================================================================================================================================================================================================================
