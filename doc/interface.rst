.. ===========================================================================
.. interface.rst : ports, stream formats and registers
.. ===========================================================================

=========================
Dingle-TPS Interface
=========================

1 Ports
=======

The block has two asynchronous clock domains. Every port is listed with its
clock in the table below. The pass-through bus enters on the north edge and
leaves on the south edge at the same x coordinates, in the same bit order.

=====================  =====  ========  =====  =========================================
Port                   Dir    Width     Edge   Clock and function
=====================  =====  ========  =====  =========================================
pix_clk                in     1         west   pixel clock, 155 MHz
pix_rst_n              in     1         west   pixel reset, asynchronous, active low
hs_tdata               in     128       west   pix_clk, eight heights
hs_tvalid              in     1         west   pix_clk
hs_tready              out    1         west   pix_clk
hs_tlast               in     1         west   pix_clk, last beat of a row
hs_tuser               in     1         west   pix_clk, first beat of a frame
ls_tdata               out    64        east   pix_clk, eight pixel labels
ls_tvalid              out    1         east   pix_clk
ls_tready              in     1         east   pix_clk
ls_tlast               out    1         east   pix_clk, last beat of a row
ls_tuser               out    1         east   pix_clk, first beat of a frame
ds_tdata               out    64        east   pix_clk, descriptor records
ds_tvalid              out    1         east   pix_clk
ds_tready              in     1         east   pix_clk
ds_tlast               out    1         east   pix_clk, frame-end record
fab_clk                in     1         south  fabric clock, 100 MHz
fab_rst_n              in     1         south  AHB bus reset (HRESETn)
ahb_hsel               in     1         south  fab_clk
ahb_haddr              in     12        south  fab_clk
ahb_htrans             in     2         south  fab_clk
ahb_hwrite             in     1         south  fab_clk
ahb_hsize              in     3         south  fab_clk
ahb_hwdata             in     32        south  fab_clk
ahb_hready             in     1         south  fab_clk
ahb_hreadyout          out    1         south  fab_clk
ahb_hrdata             out    32        south  fab_clk
ahb_hresp              out    1         south  fab_clk
pt_in_data             in     256       north  fab_clk, frame-buffer write data
pt_in_be               in     32        north  fab_clk, byte enables
pt_in_valid            in     1         north  fab_clk
pt_out_data            out    256       south  fab_clk, pt_in_data two cycles later
pt_out_be              out    32        south  fab_clk
pt_out_valid           out    1         south  fab_clk
scan_en                in     1         south  scan shift enable
test_mode              in     1         south  test mode, static
scan_in                in     8         south  scan chain inputs
scan_out               out    8         south  scan chain outputs
=====================  =====  ========  =====  =========================================

Scan chains 0 to 6 are clocked by pix_clk and chain 7 by fab_clk. In
functional operation test_mode and scan_en must be held low.

2 Height stream
===============

2.1 Beat format
---------------

A beat carries eight consecutive pixels of one row. Lane i holds the pixel at
x = 8w + i, where w is the beat's index in the row. The field layout is given
below. Bits 15 to 12 of every lane are ignored.

================  ==========================================
Bits              Content
================  ==========================================
16i+11 : 16i      height of lane i, unsigned 12 bits
16i+15 : 16i+12   ignored
================  ==========================================

A row has WIDTH/8 beats and a frame has HEIGHT rows (section 6). hs_tuser is
asserted on the first beat of a frame and hs_tlast on the last beat of every
row.

2.2 Framing
-----------

The block frames rows by its own beat count, from the frame size in effect for
that frame. A frame starts with a beat that has hs_tuser asserted. While the
block waits for a frame start, beats without hs_tuser are accepted and
discarded, and each sets the framing error flag of the next frame. Inside a
frame, a beat whose
hs_tlast differs from the count, or whose hs_tuser is asserted, sets the
framing error flag and is otherwise used as counted. The frame ends after
HEIGHT rows.

Before the first beat of a frame is accepted, the pixel domain copies the
committed register set (section 6.2). hs_tready stays low for the few cycles
of that copy. The next frame's first beat is also held off until the previous
frame has left the distance band, which takes ten row times after its last
input row. No beat is ever dropped inside a frame.

3 Label stream
==============

Every processed pixel gives one byte. A beat carries the eight pixels of one
input beat, in the same lanes, and a frame gives exactly HEIGHT rows of
WIDTH/8 beats, in raster order. ls_tuser marks the first beat of a frame and
ls_tlast the last beat of every row. The byte of lane i is shown below.

==============  ==========================================
Bits            Content
==============  ==========================================
8i+5 : 8i       split label, 0 where the pixel has none
8i+6            foreground
8i+7            core
==============  ==========================================

The split label of a core pixel is the label of its core component at the
time the pixel is labelled. A non-core foreground pixel carries the label of
the core that it is assigned to, or a provisional label where no core has
reached it yet, or 0 where the label pool is short or its word's spare
label is taken (Dingle-TPS Specification, section 2.4). A provisional label
joins a core later through a split merge record, or closes as a region
without a core pixel, whose descriptor has the same form as any other. The
rule is given in the Dingle-TPS Specification, sections 2.3 and 2.4. A
background pixel reads 0x00. In the final revision a barrier pixel is never
a core pixel (Dingle-TPS Specification, section 9).

4 Descriptor stream
===================

4.1 Records
-----------

The descriptor stream carries records of one or two beats. Bits 63 to 60 of
every beat give its type. Unused fields read as zero. The record types are
listed below.

====  ===============================  =====  ===========================================
Type  Record                           Beats  Sent
====  ===============================  =====  ===========================================
1, 2  split region descriptor          2      when a split label is released
3     split merge                      1      at the end of the row in which the label retired
4     foreground merge                 1      at the end of the row in which the label retired
5     foreground region end            1      when a foreground region closes
15    frame end                        1      after the last record of a frame
====  ===============================  =====  ===========================================

The fields of each beat are given below. Row numbers count from 0 at the top
of the frame, and x from 0 at the left.

==========  ===========  =====================================================
Beat        Bits         Field
==========  ===========  =====================================================
type 1      59:54        split label
            53:48        parent, the foreground label of the region's first pixel
            47:28        area in pixels
            27:16        barrier count, at most 255, and 0 in the base revision
            15:0         0
type 2      59:50        x_min
            49:40        x_max
            39:30        y_min
            29:20        y_max
            19:0         0
type 3, 4   59:54        retired label
            53:48        surviving label
            47:38        row at whose end the record was sent
            37:0         0
type 5      59:54        foreground label
            47:38        row at whose end the record was sent
type 15     59:44        frame number, counting from 0 after the pixel reset
            43           framing error in this frame
            42           foreground label overflow in this frame
            41           split label overflow in this frame
            40:0         0
==========  ===========  =====================================================

ds_tlast is asserted on the frame-end record and on no other beat.

4.2 Order
---------

After each labelled row y, for y from 0 to HEIGHT, the block sends that row's
records in the order below. Row HEIGHT is an empty row below the frame, which
closes every region that is still open. The frame-end record follows the
records of row HEIGHT.

1. Foreground merge records, by increasing retired label.
2. Foreground region end records, by increasing label.
3. Split merge records, by increasing retired label.
4. Split region descriptors, type 1 then type 2, by increasing label.

On the descriptor stream, a label is reused only after the records that
retire or release it. The label stream can show its next use earlier, because
the two streams are independent and the label stream of row y can run ahead
of the records of earlier rows.

5 Stream handshakes
===================

All three streams follow AXI4-Stream rules. A beat is transferred in a cycle
where tvalid and tready are both high. Once ls_tvalid or ds_tvalid is high,
tdata and the sideband stay stable until the transfer. Backpressure on either
output stream stalls the pipeline, and the height stream then throttles. No
data is dropped. The two output streams are independent, so one of them can
be held off indefinitely while the other keeps running until the pipeline
fills.

6 Registers
===========

6.1 Map
-------

The AHB-Lite slave has zero wait states. HREADYOUT is always high and HRESP is
always OKAY. Every register is 32 bits wide at a word address. Byte and
halfword writes update only the addressed byte lanes, and wider transfers
write all four. A write to COMMIT or a clearing write to STATUS acts only when
it includes byte lane 0. Unmapped addresses read as zero and ignore writes.
HRDATA holds its last value outside read data phases, and a fabric reset
clears it. The map is given below.

=======  ============  ======  ==========  =============================================
Offset   Name          Access  Reset       Fields
=======  ============  ======  ==========  =============================================
0x000    ID            RO      0x54505302  block identifier and revision
0x004    COMMIT        WO      0           bit 0: write 1 to commit the working registers, reads 0
0x008    FRAME_SIZE    RW      0x03000400  10:0 width in pixels, 26:16 height in rows
0x00C    PLANE_A       RW      0           15:0 signed x slope, 1/1024 height units per pixel
0x010    PLANE_B       RW      0           15:0 signed y slope, 1/1024 height units per row
0x014    PLANE_C       RW      0           15:0 signed offset, height units
0x018    THRESHOLD     RW      0x00000040  11:0 foreground threshold
0x01C    DEPTH         RW      0x00000008  5:0 core depth
0x020    BARRIER       RW      0           0 enable of the height-step barrier
0x024    STEP          RW      0           11:0 step of the barrier, height units
0x028    FRAME_COUNT   RO      0           15:0 frames completed since the pixel reset
0x02C    STATUS        RW1C    0           0 framing error, 1 foreground overflow, 2 split overflow
=======  ============  ======  ==========  =============================================

In the base revision, ID reads 0x54505301, and the offsets 0x020 and 0x024
are SPARE0 and SPARE1, which read 0 and ignore writes. The final revision
reads 0x54505302 and has BARRIER and STEP there, whose use is given in the
Dingle-TPS Specification, section 9.

The width is used in whole beats. Bits 2:0 of the width are ignored, and the
result is limited to the range 16 to 1,024 pixels. The height is limited to
the range 1 to 1,023 rows. Register fields read back as written, before
these limits. Bits outside the listed fields read as zero.

6.2 Committed set
-----------------

FRAME_SIZE, PLANE_A, PLANE_B, PLANE_C, THRESHOLD, DEPTH, BARRIER and STEP
are working registers. A write of 1 to COMMIT bit 0 copies all of them at once
into the committed set, so a frame never takes BARRIER and STEP from
different commits. A frame uses the committed set that was in place when its
first beat arrived at the block. A commit or a fabric reset in the cycles
between that arrival and the acceptance of the beat may or may not apply to
that frame. The reset
values form the committed set after fab_rst_n.

6.3 Status
----------

FRAME_COUNT and the status flags are copied from the pixel domain at the end
of every frame, when the frame-end record is queued. A STATUS bit is set by
the copy when the flag was raised in any frame since the last copy, and
cleared by writing 1 to it. Where a copy and a clearing write meet in the same
fab_clk cycle, the bit is set.

6.4 Access order
----------------

Requests that meet on one register have the outcomes below.

* A read in the cycle after a write to the same register returns the written
  value.
* A write to a working register in the cycle before a write to COMMIT is
  included in the commit.
* Two commits in consecutive cycles give the set of the second.

7 Resets
========

Both resets are asserted asynchronously. fab_rst_n is released in step with
fab_clk by the fabric, and the fab_clk logic leaves reset on the first rising
edge after the release, so an AHB transfer whose address phase falls in that
cycle is taken. pix_rst_n is released through a two-stage synchroniser, so
the pix_clk logic leaves reset on the second rising edge of pix_clk after the
release.

7.1 Minimum length
------------------

pix_rst_n must stay low for at least 4 pix_clk cycles and 3 fab_clk cycles.
The second bound lets the fabric side see the pixel side's copy request fall
before the pixel side can ask again. fab_rst_n must stay low for at least 4
fab_clk cycles, and does not need pix_clk to run.

7.2 Reset of one domain
-----------------------

A pixel reset abandons the frame in progress. While it is asserted, and until
the synchroniser releases it, hs_tready, ls_tvalid and ds_tvalid are low. The
block then waits for the next frame start. Beats already accepted are lost,
and the label and descriptor streams restart at the next frame's first beat.
The register file, the committed set and the pass-through bus are not
affected. The frame number restarts from 0.

A fabric reset returns the working registers, the committed set, FRAME_COUNT
and STATUS to their reset values. The frame in progress keeps the register
copy that it took. A register copy in progress at the fabric reset completes
after the reset with the reset values. A status copy in flight at a pixel
reset may be lost, and one in flight at a fabric reset lands after it. The
pass-through stages have no reset,
so a fabric reset neither clears nor stops the pass-through bus.

8 Pass-through bus
==================

pt_out_data, pt_out_be and pt_out_valid equal pt_in_data, pt_in_be and
pt_in_valid delayed by exactly two fab_clk cycles. The stages are not reset,
and their content after power-up is unknown until two cycles have passed.
