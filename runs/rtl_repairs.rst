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

5 Sign-off
==========

The base revision was signed off from a clean checkout of commit 8d82408
with ``make -k -j 2 signoff SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record`` (58
minutes in all, its final revision stopped in placement as section 4 says),
and the final revision from a clean checkout of commit 29d7f2d with ``make
signoff-final SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record``, then make
final-equiv and make test-final-equiv (57 minutes). The base's DEF files
and final netlist from the clean build of 29d7f2d equal those of 8d82408.
Lines of the two reports:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 2367 s
           note: survivor 21 (all): rtl/tps_labeler_merge.sv:137: u_core_labeler.u_merge.mask[2] stuck at 1
           note: survivor 29 (all): rtl/tps_labeler_merge.sv:200: u_core_labeler.u_merge.same[24] stuck at 1
   PASS  ir           2 of 2 items passed, 2380 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dingle_tps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 827 s
   PASS  lvs          12 of 12 items passed, 1925 s
   PASS  mutants      2 of 2 items passed, 2933 s
           note: survivor 19 (all): tps_sram_2p_256x32.sv:31: '~a_we' stuck at 1
           note: survivor 23 (all): tps_labeler_merge.sv:168: u_core_labeler.u_merge.mask[2] stuck at 1
   PASS  ir           2 of 2 items passed, 3126 s
   SIGNOFF PASS dingle_tps_final: 30 passed; not applicable: rebuilt, levels, faults, record
   equiv: build/final/flow/final.v is equivalent to the RTL

The main figures are given below, before as runs/signoff.csv held them from
release 1.1's runs, and now.

===========================  ============  ============  ============  ============
Figure                       Base before   Base now      Final before  Final now
===========================  ============  ============  ============  ============
setup slack (ns)             +0.047        +0.016        +0.024        +0.028
hold slack (ns)              +0.027        +0.040        +0.078        +0.011
synthesised cells            120,625       120,984       143,449       145,798
cell area (mm2)              2.398         2.403         2.559         2.606
wire length (m)              11.50         11.39         11.77         12.05
power, workload (mW)         231.3         233.9         247.7         249.6
frame_cycles_worst           not measured  109,956       not measured  109,958
===========================  ============  ============  ============  ============

make views-signoff then found the views of both layouts within 1.2 ps of
these runs at every mode and corner. Not run on the new layouts: the release
bars (make release), the kit's extra DRC rules and the stricter antenna
deck. The new base survivor, same[24], is proved to
change no output (make mutant-open-proofs) and listed with the older two.
