.. ===========================================================================
.. rtl_repairs.rst : three RTL repairs and the layouts that follow
.. ===========================================================================

===============================
RTL Repairs after Release 1.1
===============================

1 Framing flag
==============

The frame-end record took its framing flag (type 15, bit 43) from one
register of the input unit, loaded when a frame's last flush slot left the
unit. With ds_tready held low the next frame could drain through the input
unit before the splitter loaded the record, so the record and the STATUS
copy made with it took the next frame's flag. In the framing_held case (six
32 x 2 frames, a wrong hs_tlast in frame 5, ds held low for 6,000 cycles)
frame 4's record carried bit 43 set.

Commit d939f53 queues the flags of up to four finished frames in the input
unit, and the splitter takes the oldest when it loads a frame-end record.
The unit holds off a frame start while four flags wait. The stalls run now
ends with the framing_held, framing_next and framing_queue cases, which fail
on the RTL of commit fe4936f and pass from d939f53 on.

2 Provisional labels on barrier pixels
======================================

The core labeler's merge looks up each stretch of counted neighbours of the
row above once, through its first pixel. That rests on neighbours that count
and touch sharing a root, which holds in the base revision. In the final
revision a barrier pixel is a non-core pixel whose distance can exceed
DEPTH, so a provisional label that it holds can stand right of a core pixel
of another root. The lookup then missed the provisional root, or handed the
core root to a later core run that touched only the provisional pixels.

Commit eef9080 starts a stretch of its own at a provisional pixel right of
a core pixel. Where such a break follows a one-pixel core stretch in the
same slot, its provisional pixels count for the word's first run through a
sixth source. The model's check of the row-start stretches accepts the new
case (commit 2226ce8), and its labelling was
already right. The review run of the final revision now ends with the
barrier_held case (both frames of the fault) and barrier_random (seven
frames of noise and touching boxes), which fail on the final RTL of commit
fe4936f and pass after the repair.

Frames against the model, with a scratch harness outside the repository,
are given below.

=================================================  ======  =====
Frames with the barrier enabled                    Before  After
=================================================  ======  =====
1,000 random frames of touching parcels and noise  73      0
604 noise frames kept for their breaks             446     0
85 words built at the labeler's inputs, two        85      0
breaks colliding in one slot
=================================================  ======  =====

The last row reaches the spill slot, which no height frame of about 1,200
tried reached. Coverage of the final revision therefore leaves those lines
open (signoff/pending, final_spill_slot_uncovered).

3 Row-end throughput
====================

The splitter copied a finished row into its merge bank only when the bank
was free, and its region table alternated strictly between a row's merge
(2k + 3 cycles for k labels) and that row's records. A row with a few dozen
labels stalled the whole pipeline, and a legal label-heavy frame took
132,319 cycles against the specification's 122,880.

Commit aecb4f9 hands the row-end summary back to the labelers once its merge
and end records are out. The descriptors of the row then run on into the
next row from the splitter's own copy of the released labels, sharing the
table port with the next row's merge. A label released at the end of a row
and taken again in the next waits for its old descriptor, and a label new to
the table is written without a read. The schedule and its bounds are in
Dingle-TPS Specification, section 4.2.

The testbench's worst run sends two frames of three staggered combs of 62
teeth with both outputs always ready, and fails above 122,880 cycles. The
figures below are the cycles between the two frames' first beats.

=========================================  ==========  =======  =======
Frame pair (1,024 x 768)                   fe4936f     base     final
=========================================  ==========  =======  =======
workload case                              102,699     102,699  102,699
seven-pixel checkerboard, solid, empty     132,319     102,699  102,699
worst case, staggered combs of 62 teeth    151,978     109,956  109,958
=========================================  ==========  =======  =======

4 Layout
========

The first layouts of the repaired RTL missed setup after the ECO stage.

The base revision's first ECO round met setup at +0.016 ns, below the
stage's 20 ps margin, so a second and a third round ran. The third resized
no cell, but the repair took the detailed wires of 728 nets off, and their
new routes left five core-labeler ends failing:

.. code-block:: text

   eco_round1 slow setup wns 0.015858398 ns tns 0.000 ns, 0 failing ends
   eco_round2 slow setup wns 0.014828125000000001 ns tns 0.000 ns, 0 failing ends
   eco_round3 slow setup wns -0.043094726 ns tns -0.071 ns, 5 failing ends

Commit 365c4de runs a later round only while an end fails. The first round
repairs to the margins as before.

The final revision missed by 0.033 ns on the foreground labeler's
ahead_first_root, through the lookahead that follows the merge's pairs:

.. code-block:: text

   eco_round1 slow setup wns -0.032275878 ns tns -0.076 ns, 4 failing ends
   Startpoint: u_fg_labeler.queue_word[103]$_DFFE_PP_
   Endpoint: u_fg_labeler.ahead_first_root[0]$_DFFE_PP_
             -0.03   slack (VIOLATED)

The repair stopped at -0.033 ns in every setting tried on that database
(a higher price of area against period, the high effort, and both). The
foreground labeler has no provisional labels, but synthesis keeps every
register, so the set-aside source's registers and the sixth pair of every
lookup stayed in its logic. Commit 8d82408 masks that source after its
registers where CORE is 0, so that synthesis removes the logic behind them.

With that mask the final revision's next build stopped in its placement
stage: the second timed placement had put a buffer between the pixel reset's
synchroniser and its test mux, and the reset tree, which is built from the
mux, was looked up through the synchroniser's output alone. A probe in a
copy of the placement script printed the net after that placement:

.. code-block:: text

   PROBE after_gp2 net u_pix_reset.u_sync.q: u_pix_reset.u_sync.q$_DFF_PN0_/Q(sg13g2_sdfrbpq_1) rebuffer56933/A(sg13g2_buf_8)
   Error: place.tcl, 151 reset tree: no test mux behind u_pix_reset.u_sync.q$_DFF_PN0_

Commit 29d7f2d follows buffers to the mux. Keeping that net from buffering
instead was tried first: it moved the base revision's placement, while the
lookup through buffers leaves the base's placed DEF byte for byte as it was.

The flow's setup slacks in ns at the slow corner are below. Commit 72489e9
holds release 1.1's RTL and flow. The base revision of commits 8d82408 and
29d7f2d is the same layout: their DEF files and netlists after placement,
after the ECO and at the end are equal.

=====================  ==========  =========  =========  ==============
Build                  Revision    Clock      Routed     After the ECO
                                   tree
=====================  ==========  =========  =========  ==============
72489e9                base        +0.151     +0.072     +0.044
72489e9                final       +0.075     -0.176     +0.023
7f542e0                base        +0.030     -0.169     -0.043 (round 3)
7f542e0                final       -0.501     -0.125     -0.033
29d7f2d                base        +0.030     -0.169     +0.016 (round 1)
29d7f2d                final       +0.021     -0.099     +0.027
=====================  ==========  =========  =========  ==============
