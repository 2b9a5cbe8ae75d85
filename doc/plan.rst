.. ===========================================================================
.. plan.rst : Dingle-TPS specification, floorplan and clocking
.. ===========================================================================

==============================
Dingle-TPS Specification
==============================

1 Design
========

Dingle-TPS splits touching parcels in the height images of a parcel
singulation controller. Rows of 12-bit heights arrive on an AXI4-Stream port,
eight pixels per beat. The block subtracts a programmed belt plane, filters
the heights with a 3x3 median, and marks foreground pixels above a threshold.
A chamfer 3-4 distance transform over a ten-row band finds the deep cores of
each parcel. Two streaming labelers then label the foreground and the cores,
and every foreground pixel is given to a core. The block streams out one
split label per pixel and a descriptor for every split region.

The block is one flat level, ``dingle_tps``, in IHP SG13G2. It runs at
155 MHz on pix_clk and contains 15 SRAM macros. A 100 MHz fabric clock runs
the AHB-Lite register file and a 289-bit frame-buffer bus that passes through
the block in two register stages. Ports, formats and registers are given in
the Dingle-TPS Interface document.

The pipeline processes eight pixels (one word) per pix_clk cycle. Every unit
is given below in data-flow order.

==================  ===========================================================
Unit                Function
==================  ===========================================================
tps_stream_in       input skid buffer, frame and row counting, register copy
tps_front_end       belt-plane subtraction, 3x3 median, threshold
tps_distance        chamfer 3-4 distance over the ten-row band, core test
tps_labeler (fg)    labels of the foreground mask
tps_labeler (core)  labels of the core mask, carried to the assigned pixels
tps_splitter        region statistics, descriptor records
tps_stream_out      label and descriptor output buffers
tps_ahb_regs        AHB-Lite slave and register file (fab_clk)
tps_passthru        two register stages of the frame-buffer bus (fab_clk)
==================  ===========================================================

2 Function
==========

This section defines every output bit. The reference model implements it
directly, and the testbench compares each output beat with the model. In
this section W and H are the frame's width and height after the limits of the
register map, and a word is the eight pixels of one beat. Pixels outside the
image are background, with height 0 and distance 0.

2.1 Belt plane and median
-------------------------

The belt-relative height of pixel (x, y) is

.. code-block:: text

   p(x, y) = C + floor((A * x + B * y) / 1024)
   r(x, y) = min(max(h(x, y) - p(x, y), 0), 4095)

with A, B and C the signed 16-bit register values. The median m(x, y) is the
fifth of the nine values r(x + i, y + j), i and j in {-1, 0, 1}, sorted,
where out-of-image pixels take the value 0. A pixel is foreground when
m(x, y) > THRESHOLD.

2.2 Distance
------------

The distance d(x, y) is the chamfer 3-4 distance from (x, y) to the nearest
background pixel in rows up to y + 9, saturated at 63. It is computed by the
recurrences below, which need no right-to-left scan. F is the foreground
mask.

.. code-block:: text

   hd(x, y) = min(63, 3 * min{ |x - x'| : F(x', y) = 0 })
   T(v)(x)  = min(63, v(x - 1) + 4, v(x) + 3, v(x + 1) + 4)
   c(y)     = T(min(hd(y + 1), T(min(hd(y + 2), ... T(hd(y + 9))))))
   d(y)     = min(hd(y), T(d(y - 1)), c(y))

Out-of-image pixels, in rows y < 0 or y >= H and in columns outside
0 to W - 1, are background, so hd and d are 0 there. hd needs the mask up to
21 pixels to each side, because a larger distance saturates. The result
equals the classic two-pass chamfer 3-4 transform in which the backward pass
sees only the nine rows below each pixel. The reason is that every shortest
3-4 path is monotone in x and y. A path to a background pixel above the row is
counted in T(d(y - 1)), one in the row in hd, and one below the row in c(y),
which tries every monotone descent through rows y + 1 to y + 9. The model
checks this against a two-pass transform on random masks.

A pixel is a core pixel when d(x, y) > DEPTH. Core pixels are foreground
pixels, since d is 0 on background.

2.3 Labelling
-------------

Both labelers process one word per step, left to right, top to bottom. A
label is a number from 1 to 63. Label 0 means none. Each labeler keeps an
equivalence table that maps every label in use to its root. The table is kept
flat, so every entry points directly to a root.

The foreground labeler labels the foreground mask F. The core labeler labels
the core mask K and then gives a label to every non-core foreground pixel.

For each word, a labeler does the following.

1. The runs of the word are its maximal groups of adjacent mask pixels.
2. A run touches the labels of its neighbours that are already labelled: the
   pixel to the left of its first pixel, when that pixel is a mask pixel of
   the previous word, and the pixels of the row above from one left of its
   first pixel to one right of its last pixel. In the row above, a neighbour
   counts only if its stored label is not 0, and for the core labeler only if
   it was a core pixel, that is, its distance was greater than DEPTH. Every
   touched label is first mapped to its root.
3. Runs of the word that touch a common root belong to one group, and so do
   runs that are linked through a chain of such runs.
4. A group with roots takes the smallest of them. Every other root of the
   group retires: its table entry, and every entry that points to it, now
   points to the group's root.
5. Groups without roots take new labels, from left to right, each the
   smallest free label. When no label is free, the group's pixels get label 0
   and the labeler's overflow flag is raised for the frame.
6. Every pixel of a run outputs its group's label.

For the core labeler, each non-core foreground pixel of the word then takes
the label of one neighbour, chosen among the neighbour above, above left,
above right and left, in that order of priority. Only neighbours whose label
is not 0 are candidates. The candidate of greatest distance wins, and a tie
goes to the earlier in that order. Labels of the row above are mapped to their
roots after the word's merges. The left neighbour is the pixel on the left,
core or not, with the label that it outputs, or for the first pixel of a word
the previous word's last pixel with its label mapped through this word's
merges. Where the winning candidate holds a provisional label (section 2.4),
the pixel takes the first candidate with a provisional label in the order
above instead. A pixel with no candidate may take the word's spare label, as
section 2.4 describes, and otherwise keeps label 0.

The label stored for a pixel, and read back as its neighbour in the next
row, is the label that it outputs.

2.4 Provisional labels
----------------------

The top rows of a parcel lie above its core, so no core label reaches them
from above. The core labeler gives such pixels a provisional label, which
spreads down and sideways like a split label until a core run touches it.

Before its core runs are labelled, each word takes a spare label, which is the
largest free label, provided that more than 12 labels are free at that point.
Otherwise its pixels without a candidate keep label 0, which does not raise
the overflow flag. The first non-core foreground pixel of the word that has no
candidate takes the spare label, and later such pixels of the word keep label
0. The spare label is allocated, after the word's new core labels, only when a
pixel takes it, and it is then a provisional root. Because the word has at
most four new core labels, the spare never collides with them. Whether a pixel
takes the spare depends only on which neighbours hold a label, so an
implementation can decide it in the same step as the word's core labels.

In step 2 of section 2.3, a pixel of the row above whose label is a
provisional root counts as a neighbour of the first core run of the word, as
a core pixel does, unless the pixel to its right holds another label or it
is the first or last pixel of its word. Later runs of the word do not count
it, so two cores never join through a provisional region. A group that holds
a provisional root is a core group from then on, and the other steps apply
unchanged. The group takes the smallest of its roots and the others retire
into it with the usual merge records. A core run of a later word or row no
longer sees the label as provisional.

Neighbours that count and touch each other in the row above share a root,
except where a provisional pixel stands right of a core pixel. In the base
revision this never happens, because a core neighbour always wins the
assignment over a provisional one. In the final revision a barrier pixel
can hold a provisional label there (section 9.2). The labeler looks up each
stretch of counted neighbours once, through its first pixel, and a
provisional pixel right of a core pixel starts a stretch of its own.

A provisional root that closes without meeting a core is released like any
root and gives its own descriptor. Its region has no core pixel. This is the
case for a parcel without a core, for a parcel whose core lies beyond the
band, for a strip that a second provisional label cut off from the region that
later met the core, and for pixels whose provisional region no core joins
under the rule above, even beside their own core. Provisional regions can hold
up to 51 labels at once, which leaves 12 for new cores, so a frame with many
regions without a core can raise the overflow flag where the base rule would
not.

2.5 Row end and release
-----------------------

At the end of every row, each labeler looks at the labels in use.

* A root whose group has no pixel in the row just finished is closed. The
  group's pixels are all the pixels of the row that output the root or a
  label that retired into it.
* A label that retired and is not stored for any pixel of the row just
  finished is released.
* A closed root is released.

Released labels are free from the next row on. Row H, the empty row below the
frame, closes every root, so every label is released at the end of a frame.
Each labeler then starts the next frame with an empty table.

A label is therefore released only when no pixel of the current row carries
it, which for the core labeler means that its split region has no pixel in
the row.

2.6 Region statistics and records
---------------------------------

For every split label, the splitter counts the area, bounding box and parent
of the pixels that output it, from its allocation to its release. The parent
is the foreground label of the first such pixel in raster order. The records
of each row end, and their order, are given in the Dingle-TPS Interface
document, section 4.

A region that merges keeps one label on the pixels that follow, but the
pixels before the merge keep their own labels. Each label gives its own
descriptor, and the merge records tell which labels form one region.

2.7 Limit of the split rule
---------------------------

A pixel is given to a core at or above its row, or to the core that first
joins its provisional region under the rule of section 2.4. Other pixels stay
in a region without a core, even beside their own core. A core that starts k
rows lower is known only when row y + k + 9 has arrived, after the pixel's
label has left, so a label that has spread along the top edge of a lower
parcel from a parcel above keeps those pixels. Looking down exactly would hold
nine more rows of labels and foreground state, about 64 kbit. The 15 macros
have 24,640 spare bits once the final revision's barrier ring is in place, and
no spare port, so the look-down does not fit.

The reference model measures the rule on the sustained workload against an
ideal assignment to the nearest core within the band, by chamfer distance
inside the pixel's foreground component. On the two frames of the workload
case, 2,626 of 608,003 foreground pixels (0.432%) are assigned differently,
and none keeps label 0. The limit is listed as open.

3 Frames
========

A frame passes through the pipeline in row slots. When row y arrives, the
front end outputs the median row y - 1, and the band outputs the distance of
row y - 10. After the last input row, the block inserts ten background rows
by itself to flush the front end and the band, and the labelers then process
row H. The next frame's first beat is accepted once those rows have been
inserted, so the rows of two frames never share the band.

3.1 Throughput
--------------

A 1,024-pixel row takes 128 cycles of input. Each unit may add a gap of a few
cycles at the end of a row, and the gaps of the units overlap, so the row
period is 128 + g cycles, where g is the largest gap. The flush adds ten row
periods, so a 1,024 x 768 frame takes (768 + 10) x (128 + g) cycles. The
specification's 122,880 cycles then allows g up to 29, which is within the 32
cycles of row-end work that the hand-off sheet allows for a row. The distance
unit's gap of four cycles is the largest (section 4.1), so the row period is
132 cycles and a frame takes 102,696 cycles.

The splitter's row-end work overlaps the next row and fits the row period on
average for any frame (section 4.2). A label-heavy row can still hold the
labelers for part of a row, and the heaviest frame found takes 109,956
cycles. The testbench measures the interval on the workload (figure
frame_cycles) and on the heaviest frames found (figure frame_cycles_worst).

The framing flag of a frame waits in the input unit from the frame's last row
slot until the splitter loads its frame-end record. The unit holds four such
flags and holds off the next frame start while all four are waiting. At most
two wait while the outputs are ready, and three with both outputs held off,
so the limit does not slow the input.

4 Internal streams
==================

Units pass words on valid and ready handshakes in the pix_clk domain. A word
moves when valid and ready are both high. Each unit copies the frame
configuration (frame_cfg_t in tps_pkg) when it takes the first word of a
frame, and passes its copy on with the frame. The streams are listed below.

==========  ==========================  ==================================================
Prefix      From, to                    Content of a word
==========  ==========================  ==================================================
sl\_        stream_in, front_end        row slot 0 to H + 9, eight heights, outside flag
mk\_        front_end, distance         mask row 0 to H + 8, eight foreground bits
px\_        distance, labelers          row 0 to H - 1, mask, d(y) and d(y - 1)
lb\_        labelers, splitter, output  row 0 to H - 1, split and foreground labels, flags
rs\_        labelers, splitter          one row-end summary per row 0 to H
ds\_, ls\_  splitter and labelers, out  output beats
==========  ==========================  ==================================================

Every word carries its row and word index and the flags row_first, row_last,
frame_first and frame_last. Rows from H onwards in the sl\_ and mk\_ streams
are outside the image and carry background.

4.1 Schedules
-------------

The line buffer holds the belt-relative heights of two rows in two sets of
three macros (u_line_ram_0 to 2 and 3 to 5). Macro k of a set holds bits
32k + 31 to 32k of the 96-bit word. The accesses for word w of slot y are
given below. Every access uses address w.

=================  ====  ======================================================
Macros             Port  Access
=================  ====  ======================================================
set y mod 2        a     read row y - 2, one cycle before it is overwritten
set y mod 2        b     write row y
set (y + 1) mod 2  a     read row y - 1
set (y + 1) mod 2  b     free, reserved for the barrier ring
=================  ====  ======================================================

The band keeps mask words of six rows in three macros and the distance row in
two. For mask row t in row slot s (the row count modulo 6, counted across
frames), the five accesses of a word are given below. Each macro sees one
access per cycle, and an assertion in the RTL checks it in every run.

.. list-table::
   :header-rows: 1

   * - Macro
     - Access
     - Data
     - Address
   * - u_band_ram_(s mod 3)
     - write
     - masks of rows t - 5 to t
     - w, plus 128 if s >= 3
   * - u_band_ram_(((s + 5) mod 6) mod 3)
     - read
     - masks of rows t - 6 to t - 1
     - w, plus 128 if (s + 5) mod 6 >= 3
   * - u_band_ram_(((s + 1) mod 6) mod 3)
     - read
     - masks of rows t - 10 to t - 5
     - w, plus 128 if (s + 1) mod 6 >= 3
   * - u_band_ram_(3 + t mod 2)
     - read
     - d(t - 10)
     - w
   * - u_band_ram_(3 + (t + 1) mod 2)
     - write
     - d(t - 9)
     - w

The distance write comes 14 stages after the mask reads. Four background
words inserted after each row flush the 21-pixel look-ahead and keep the bank
roles of neighbouring rows apart, so the distance unit's row gap is four
cycles. The labelers take four cycles of row-end work (five after row H),
and their gaps overlap with the distance unit's.

The label memory holds the row above at addresses 0 to 127. Port a reads the
word ahead of the one being labelled, and port b writes the labelled word.
The region table is given in section 4.2.

4.2 Region table schedule
-------------------------

The splitter adds up each row's statistics per label in flip-flops. At the
row end the row's sums are copied into a merge bank, which is written into
the region table during the next row. A label that the table already holds
takes a read and then a write, and a label new to the table takes the write
alone. A table word holds the label's parent, area, x_min, x_max and y_min.
y_max is the row before the release, so the descriptor takes it from the row
of its records.

The row-end summary of row y reaches the splitter after the last word of row
y. The splitter sends the merge and end records of the summary first, one
beat a cycle, and then hands the summary back to the labelers, which can then
end row y + 1. The descriptors of row y follow from the splitter's own copy
of the released labels, with one table read for each, while the words of row
y + 1 arrive. The records of row y + 1 start after the last descriptor beat of
row y. The summary of row H is handed back only after its descriptors, in
the cycle that loads the frame-end record.

Row y + 1 enters the merge bank once the merge of row y is done and the
summary of row y has been handed back. The merge and the descriptor reads
share the single port under the rules below.

* Labels seen in a row and labels released at its end are disjoint, so the
  merge of row y never meets a descriptor of row y.
* A label released at the end of row y and seen again in row y + 1 is new to
  the table. It is kept out of the merge of row y + 1 until its descriptor of
  row y has been read, so its first write follows that read.
* The merge of row y - 1 is done before the summary of row y starts, so every
  descriptor reads the merge of its label's last row.
* No read shares a cycle with a write, and a descriptor read goes before a
  merge read. A new label may enter the merge in a cycle whose port is taken.

Both resources fit the row period on average. For row y + 1, with k labels
seen, h of them held by the table, and r labels released at the end of row
y, the table takes k + h + r accesses. The held labels and the released
labels are both in use at the end of row y, so h + r <= 63 and the row needs
at most 126 accesses against 132 cycles. On the descriptor output, a split
label gives at most three beats (a type 3 record and a two-beat descriptor)
and a foreground label one (type 4 or 5). A label is released at the end of
the row after its allocation at the earliest, so a label number serves at
most once in two rows, and two rows carry at most 4 x 63 = 252 beats against
264 cycles.

The worst case is a row that releases many labels which the next row takes
again at once, because each of them waits for its old descriptor, and the
descriptors leave at one label every two cycles. The heaviest frame found
has three combs of 62 teeth side by side, and one comb's teeth join in every
second row while the next comb's teeth take the released labels in the row
after. Every second row then carries 243 beats of records. The frames below
were measured two at a time, back to back, with both outputs ready.

=============================================  ===============  ============
Frame (1,024 x 768)                            Cycles between   Cycles a row
                                               first beats      slot
=============================================  ===============  ============
workload case                                  102,699          132.0
seven-pixel blocks of both checkerboards,      102,699          132.0
solid and empty, label pools run dry
three combs of 61 teeth                        108,046          138.9
three combs of 62 teeth                        109,956          141.3
=============================================  ===============  ============

5 Memory budget
===============

Every memory holds words of eight pixels, so a 1,024-pixel row is 128 words.
The 2-port macros have two independent read-write ports, and the 1-port
macros one. The table gives each memory's accesses per word against what it
offers.

===============================  =====================================  ===========  =========
Memory                           Use                                    Needed       Offered
===============================  =====================================  ===========  =========
Line buffer, 6 x 2P 256x32       rows y - 1 and y - 2 of r, 96 bits     6 R, 3 W     12
Band, 5 x 1P 256x48              masks of ten rows, one distance row    2 R, 1 W,    5
                                                                        1 R, 1 W
Label memory, 3 x 2P 256x32      row above, 48 bits a labeler           3 R, 3 W     6
Region table, 1P 64x64           parent, area and box of each split     2 per label  1
                                 label                                  and row
===============================  =====================================  ===========  =========

The line buffer uses addresses 0 to 127 of each macro and 9 of its 12 port
accesses. Its upper halves (12,288 bits in each group of three macros) and
the three free accesses are reserved for the barrier ring of the final
revision, which needs 12 rows of 1,024 bits. The band and the label memory
are fully used, so the splitter keeps no row memory of its own. The region
table needs at most 126 accesses a row (section 4.2).

The spare capacity left once the final revision's barrier ring is in place
is given below, in bits at addresses that no access uses and in port accesses
per cycle that no access takes.

===============================  ===========  ===========
Memory                           Spare bits   Spare ports
===============================  ===========  ===========
Line buffer                      0            0
Band                             12,288       0
Label memory                     12,288       0
Region table                     64           0
Total                            24,640       0
===============================  ===========  ===========

5.1 Size
--------

The plan estimated about 100,000 cells. Synthesis of the full RTL gives
114,674 cells, 17,713 registers and 1.779 mm2 of standard cells, which
replaces that estimate. The provisional labels of section 2.4 add 6,016
cells and 0.067 mm2, to 120,640 cells and 17,923 registers. The units'
shares before that change, from a synthesis that kept the unit boundaries
(115,943 cells in all), are given below.

=================  ======  =========  ============
Unit               Cells   Registers  Area (mm2)
=================  ======  =========  ============
u_core_labeler     30,404  3,157      0.419
u_splitter         27,065  5,687      0.475
u_fg_labeler       22,114  2,140      0.297
u_distance         21,672  3,234      0.321
u_front_end        7,925   1,385      0.129
u_descriptor_out   2,335   1,054      0.065
u_stream_in        1,673   378        0.030
u_ahb_regs         1,041   232        0.019
u_label_out        631     272        0.017
u_passthru         579     578        0.028
other              504     243        0.014
=================  ======  =========  ============

6 Clocks, resets and crossings
==============================

The block has two clocks, asynchronous to each other, and two modes. The
periods are given below.

=========  ==================  ===============  ===================================
Clock      func period         shift period     Domain
=========  ==================  ===============  ===================================
pix_clk    6.45 ns (155 MHz)   40 ns (25 MHz)   pixel pipeline, streams
fab_clk    10.0 ns (100 MHz)   40 ns (25 MHz)   register file, pass-through bus
=========  ==================  ===============  ===================================

In func, test_mode and scan_en are held at 0. In shift, test_mode is held at
1, and scan_en and both resets are timed inputs with the scan ports' budget
of 8 ns. test_mode opens every clock gate through its test input and
bypasses the pixel reset synchroniser.

fab_rst_n is the AHB bus reset. It is used without a release synchroniser,
and its recovery and removal are timed against its input delay of 4.5 ns.
pix_rst_n is asserted asynchronously and released through a two-stage
synchroniser.

Only two transfers cross between the clocks. Both use a four-phase request
and acknowledge handshake through two-stage synchronisers. The data of each
transfer sits in registers without reset, which are loaded before the flag
that announces them and not changed until the other side has taken them, so
a reset on one side never changes data that the other side is sampling. The
crossings are listed below.

======================  =================  =========================================
Crossing                Direction          Scheme
======================  =================  =========================================
register copy           fab_clk to pix     request and acknowledge synchronised,
                                           data held stable and qualified
status copy             pix_clk to fab     request and acknowledge synchronised,
                                           data held stable and qualified
pix_rst_n               pin to pix_clk     reset synchroniser
======================  =================  =========================================

7 Test
======

Every flip-flop becomes a scan flip-flop after the floorplan. The layout flow
stitches eight chains by placement: chains 0 to 6 on pix_clk and chain 7 on
fab_clk. No chain crosses a clock domain, and none ends on the first stage of
a synchroniser. scan_en drives the scan enables through a buffer tree. Clock
gates are the kit's gate with a test input, which test_mode drives.

8 Floorplan
===========

The outline is a rectangle 1.5 wide to 1 tall. Synthesis gives 1.779 mm2 of
standard cells, and placement with scan flops and repair grows them by about
25% to 2.214 mm2. With 4% more for the clock trees and hold repair, the
routed base holds about 2.30 mm2 of cells and 1.271 mm2 of macros, so 57%
needs a core of about 6.24 mm2. The die is therefore 3,096 um by 2,064 um,
with a core of 3,075.84 um by 2,041.20 um (540 rows) inside a 10 um margin.

The routed base confirms the estimate. Its standard cells take 2.299 mm2
and its macros 1.271 mm2 of the 6.278 mm2 core, which is 56.9%, so the
outline is frozen at this size together with the base RTL. The final
revision must land at no more than 62% in the same outline.

The provisional labels, a tie cell for every constant pin and the hold
repair that the new tree needed take the routed base to 2.398 mm2 of cells,
58.4% of the core. The final revision's layout on the base's floorplan holds
2.546 mm2, 60.8%.

The macros follow the data flow from west to east. The widths along the flow
add up as listed below, with a halo of at least 40 um round every macro, so
neighbours are at least 80 um apart.

===============================  ==========  ==========================================
Column                           Width (um)  Content
===============================  ==========  ==========================================
west halo                        40          core edge to the line buffer
line buffer                      702.83      six 2-port macros in three facing pairs
pass-through corridor            420         macro-free, 340 um between the halos
distance band                    596.48      five 1-port macros, with logic channels
logic strip                      about 330   labelers and splitter
label memory and region table    784.48      three 2-port macros and the 64x64 table
east halo                        40          to the core edge
===============================  ==========  ==========================================

Every macro is placed R0 or MX with its pin edge facing the channel whose
logic it serves. The output registers of each macro are fenced in a strip of
four rows just beyond its halo, because the read data arrives 5.25 to 5.6 ns
after the clock at the slow corner.

The pass-through bus needs 289 wires from north to south. Its pins sit on
Metal2 at a 0.96 um pitch, each centred on a Metal2 track (pitch 0.48 um,
offset 0), so the bus spans 276.48 um in the middle of the corridor. Pin k on
the north edge is at the same x as pin k on the south edge, and both edges
hold the bits in the same order. A via lands on Metal3 with a pad 0.29 um
long along the track, so the pads of neighbours one track apart would stand
0.19 um apart, under the 0.21 um Metal3 spacing, while two tracks leave
0.67 um between them at any height. Metal2 carries no supply strap, whereas
the Metal4 straps cross the bus. The two register stages are fenced in
regions of 300 um by 150 um at the north and south core edges, which cover
the bus with 11.5 um to spare on each side and keep 20 um from the halos.

The height stream, pix_clk and pix_rst_n are on the west edge, the label and
descriptor streams on the east edge, and the AHB-Lite slave, fab_clk,
fab_rst_n and the scan ports at the west end of the south edge. West and east
pins sit only in front of logic channels.

The power grid uses Metal1 rails, Metal4 and Metal5 straps 1.8 um wide at a
75.6 um pitch, and Metal5 straps 2 um wide at a 20 um pitch across every
macro to reach its Metal4 supply pins. The block's supply pins are TopMetal1
straps, 4 um wide at a 100.8 um pitch. TopMetal2 is left to the chip grid.
Signals route on Metal2 to Metal5.

8.1 Supply feed points
----------------------

The block's TopMetal1 straps run the full height of the core. The 31 VSS
straps are centred at x = 30.08 + 100.8 k um and the 30 VDD straps at
x = 80.48 + 100.8 k um, so the nets alternate 50.4 um apart. The chip is
assumed to feed them through TopMetal2 straps that run east to west across
the block, as given in the table below.

======================  ===============================================
Parameter               Assumed chip grid
======================  ===============================================
Layer and direction     TopMetal2, east to west
Width                   10 um
Pitch of one net        100.8 um
VDD strap centres       y = 24.0 + 100.8 k um, 21 straps
VSS strap centres       y = 74.4 + 100.8 k um, 20 straps
Space between straps    40.4 um
======================  ===============================================

The straps keep the kit's TopMetal2 width and spacing rules, including the
5 um that TM2.bR needs between wide lines. They cover 19.8% of the block,
so the chip's TopMetal2 fill must make up the 25% density minimum. Each
crossing of a TopMetal2 strap with a TopMetal1 strap of the same net is a
feed point, which gives 630 points on VDD and 620 on VSS.

The static IR drop is judged at the sign-off power (the final netlist with
extracted parasitics, on the workload in the functional mode at the typical
corner), with every feed point held at the ideal supply. The drop in the
chip grid, its pads and bumps is the chip's. The worst drop on each rail
must be at most 3% of the 1.20 V supply (36 mV).

9 Final revision
================

The final revision adds a height-step barrier to the split. Where two parcels
touch at different heights, the step between their top faces marks a line of
barrier pixels, and the core labeler does not join cores across it. Every
split descriptor counts the barrier pixels of its region. The barrier has an
enable and a step, in two registers at the base revision's spare addresses.
With the barrier disabled, the final revision gives the base revision's
outputs bit for bit. The final revision is kept as a patch of the base RTL and
testbench, so the base can still be rebuilt unchanged.

9.1 Barrier pixels
------------------

The test uses the belt-relative heights r of section 2.1, not the median. The
line buffer holds r, while the median is never formed as a value, because the
front end only counts the heights above the threshold. L(x, y) is the lowest
raised height of the pixel's 3x3 window, and B(x, y) marks a barrier pixel:

.. code-block:: text

   L(x, y) = min{ r(x + i, y + j) : i, j in {-1, 0, 1}, r(x + i, y + j) > THRESHOLD }
   B(x, y) = ENABLE and r(x, y) - L(x, y) > STEP

L is taken as 4,096 when no pixel of the window is above THRESHOLD, so B is 0
there. Out-of-image pixels have r = 0 (section 2), which never exceeds
THRESHOLD, so a window at the frame's edge uses only its pixels inside the
image. A neighbour at or below the threshold is belt, so the outline of a
parcel on the belt is no barrier. Only the upper side of a step is marked,
which gives a line one pixel wide.

STEP is a 12-bit value. A step of exactly STEP marks nothing, and a step of
STEP + 1 marks the upper side. Because L exceeds THRESHOLD, a STEP of 4,095
marks no pixel at all.

9.2 Cores and labels
--------------------

A barrier pixel is removed from the core mask, so the core test of section 2.2
becomes the one below.

.. code-block:: text

   K(x, y) = d(x, y) > DEPTH and not B(x, y)

The foreground mask, the distance d and the foreground labeler are unchanged.
A barrier pixel with d > DEPTH is therefore a non-core foreground pixel. It
is assigned a split label by the rule of section 2.3, like any other non-core
pixel, and its distance still counts when it is a candidate of a pixel below
it or to its right. The core bit of the label stream is K.

The core labeler applies section 2.3 to K. In step 2, a pixel of the row
above counts only if it was a core pixel, which now means d(x', y - 1) > DEPTH
and not B(x', y - 1). The label memory holds only labels, and a barrier pixel
of the row above stores the label that it was assigned, with a distance above
DEPTH. The labeler therefore reads the barrier bits of rows y and y - 1 with
every word. For example, with a vertical barrier in column 100 at DEPTH 15,
pixel (100, 50) has distance 30 and takes the label of the core on its left.
Core pixel (101, 51) of the core on the right touches it in the row above,
and only its barrier bit keeps the two labels apart.

A provisional label (section 2.4) can spread across a barrier, because a
barrier pixel takes a label like any other non-core pixel. Its distance can
exceed DEPTH, so its provisional label can also win over a core neighbour on
its left, and the next row then sees a provisional pixel right of a core
pixel of another root. The label joins only the core group that reaches it
first and is a core label from then on, so it never joins the cores on both
sides of a barrier. The pixels on the far side that it holds above their own
core stay with the first core, as section 2.7 describes. The reference model
checks on barrier columns at every offset in a word, and on random barrier
masks, that no region holds two core components.

9.3 Barrier count
-----------------

Bits 27:16 of the type 1 descriptor beat give the number of barrier pixels
that output the region's split label, counted like the area from the label's
allocation to its release. The count saturates at 255, so bits 27:24 are
always 0, and it is 0 when the barrier is disabled.

9.4 Registers
-------------

The enable and the step are the registers BARRIER and STEP at the offsets
0x020 and 0x024, which are SPARE0 and SPARE1 in the base revision. They
belong to the committed set (Dingle-TPS Interface, section 6), and their
reset values disable the barrier.

9.5 Barrier ring
----------------

The front end computes the barrier bits of row y - 1 in row slot y, from the
rows y, y - 1 and y - 2 of r that it already holds for the median vote. The
labelers need them nine rows later, when the row leaves the band, and again
one row after that as the row above. The bits wait in a ring of 12 rows of
1,024 bits in the line buffer's upper halves. Mask row u writes ring row
u mod 12 and reads the ring rows of pixel rows u - 9 and u - 10. The two
bytes travel with the mask word through the band and leave it with pixel row
u - 9. Rows u - 9 below 0 are not read, and the row above pixel row 0 reads
as 0.

Section 4.1 keeps port b of set (y + 1) mod 2 free for the ring, but that
port changes set with every row. A ring row is read in two consecutive rows,
first as row y and then as row y - 1, so a ring row held in one macro would
find no free port on every second row, and a ring row written to both sets
would need more accesses than are free. The final revision therefore moves
the line buffer to three row places, so that three fixed macros keep one port
free in every cycle. The macros' use is given below.

===============  ====  =================  ==========================================
Macros           Port  Addresses          Access for each word
===============  ====  =================  ==========================================
u_line_ram_0-2   a     0 to 127           place 0 of the line buffer
u_line_ram_0-2   b     128 to 255         place 1 of the line buffer
u_line_ram_3-5   a     0 to 127           place 2 of the line buffer
u_line_ram_3-5   b     128 to 255         the ring, one write or one read
===============  ====  =================  ==========================================

Row y of a frame is written to place y mod 3, one cycle after its slot has
read rows y - 1 and y - 2 from the other two places, so every place takes one
access per word. The cycle after a row's last slot takes no slot, because the
write of the row's last word would otherwise meet the next row's first reads
in one place. That gap lies within the band's own four-cycle row gap, so the
row period stays 132 cycles.

Ring row p is byte 2 floor(p / 6) + p mod 2 of word 128 + w in macro
u_line_ram_(3 + floor(p / 2) mod 3), so ring rows 2k and 2k + 1 share a word
of macro 3 + k mod 3. A word's reads go out as it leaves the front end's
look-ahead, and its write one cycle later. A cycle therefore holds at most
the write of one word of mask row u and the reads of the next word. That word
belongs to row u and reads rows u - 9 and u - 10, or at a row end to row
u + 1 and reads rows u - 8 and u - 9. The macros that each access takes are
given below, by u mod 6. Reads of ring rows 2k + 1 and 2k fall in one word
and take a single access.

=======  ===========  ======================  ======================
u mod 6  Write macro  Read macros, same row   Read macros, next row
=======  ===========  ======================  ======================
0        3            4                       4 and 5
1        3            4 and 5                 5
2        4            5                       3 and 5
3        4            3 and 5                 3
4        5            3                       3 and 4
5        5            3 and 4                 4
=======  ===========  ======================  ======================

The write never shares a macro with a read. Ring row p in macro p mod 3 would
put the write of row u and the read of row u - 9 in the same macro in every
cycle. An assertion in the RTL checks in every run that no place and no ring
macro sees two accesses in one cycle.

9.6 Budget
----------

The line buffer now uses all 12 macro halves (nine for the three places, three
for the ring) and all 12 port accesses, so it has no spare bits left.

The splitter keeps the parent, x_min, x_max and barrier count of every label
in flip-flops for the whole life of the label, instead of per row in its row
and merge banks. A label has pixels in every row from its allocation to its
last row, because every row in which a region has pixels outputs its root
label. A label that appears in neither the previous row nor earlier in the
current row therefore starts a new region, and its four values are loaded
from its first word. Every merge copies the four values into the label's
table word, and the records read the final values from the table, even when
the label has been allocated again. The merge must read a label's values
before the label starts a new region. In every row but a frame's first, a
label that is still in the merge bank continues its region, so its values
are only extended. A word of a frame's first row starts a new region for
each of its labels, while the merge of the previous frame's last row may
still hold them, so such a word waits until the merge bank is empty. An
assertion in the RTL checks the rule in every run. The row and merge banks
keep only the area of each row, which the merge still adds to the area in
the table. The table word is laid out as below.

=======  ===============
Bits     Field
=======  ===============
63:58    parent
57:50    barrier count
49:30    area
29:20    x_min
19:10    x_max
9:0      y_min
=======  ===============

y_max is not stored. A label is released at the end of the first row in
which none of its pixels appears, so y_max is always the row before the
release, and the descriptor takes it from the row of its records. The
reference model checks this rule on random masks.

The synthesis figures of both revisions, with the same settings, are given
below (clean build of commit 9f3fa24).

======================  ==========  ==========
Figure                  Base        Final
======================  ==========  ==========
Cells                   120,999     145,551
Registers               17,947      18,226
Standard cells (mm2)    1.857       2.085
======================  ==========  ==========

The routed final revision holds 2.595 mm2 of cells, which with the 1.271 mm2
of macros fills 61.57% of the frozen core, within the 62% of section 8. The
synthesis estimate meets the 6.45 ns clock with 0.008 ns to spare in the
base and misses it by 0.03 ns in the final revision, which the layout's
repair closes.

The frame period is unchanged. The workload case takes 102,699 cycles a
frame in the final revision, as in the base, and the worst case 109,958
against the base's 109,956, both against the specification's 122,880. The
wait of a frame's first row for the merge bank leaves both figures as they
were before it was added. The front end's gap of one cycle and the labelers' four cycles of row-end work
stay within the 32 cycles of the row-end window.

9.7 Test plan
-------------

The final revision's cases are listed below. They run in the bench beside
every case of the base revision, which leaves the barrier disabled and must
give the base revision's outputs bit for bit.

================  ======  ===========  =====================================================
Case              Frames  Size         Content
================  ======  ===========  =====================================================
barrier_wall      3       256 x 80     two cores apart at a barrier in column 100 at
                                       DEPTH 15, under a provisional label that crosses
                                       the barrier, then steps of STEP and STEP + 1
barrier_edges     3       64 x 32      steps along the frame's four edges and across
                                       words, then a region that starts with a barrier
                                       pixel and goes on in the first word of a row
barrier_commit    4       128 x 48     enable and step changed between frames by COMMIT
barrier_count     3       1,024 x 20,  4,608 barrier pixels in one region, then random
                          256 x 64     boxes at two steps, counts against the model
barrier_held      2       16 x 4       barrier pixels that hold a provisional label right
                                       of a core pixel of another root, which a later core
                                       run of the word must not count (section 2.4)
barrier_random    7       32 x 16,     noise and touching boxes, each frame with a barrier
                          64 x 32      pixel of that kind
barrier_turnover  2       176 x 6,     a bar in every word, then at once a frame whose
                          16 x 2       first row takes label 63 again with two barrier
                                       pixels and another extent (section 9.6)
================  ======  ===========  =====================================================
