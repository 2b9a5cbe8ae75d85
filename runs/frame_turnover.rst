.. ===========================================================================
.. frame_turnover.rst : final revision's splitter at the frame turnover
.. ===========================================================================

=======================================
Frame Turnover of the Final Revision
=======================================

1 Fault
=======

The final revision's splitter keeps the parent, x_min, x_max and barrier
count of every label in flip-flops that each word updates, and the merge of
a row copies them into the region table. The merge of a frame's last row
runs while the next frame's first row comes in. Every label in a first row
starts a new region, and the labelers take again the labels released at row
HEIGHT at once, so a label that the merge had not yet reached lost its
values. A last-row descriptor then carried the parent, barrier count or x
range of the next frame's region. With a 176 x 6 frame of one bar in every
word (DEPTH 63, BARRIER 1), followed at once by a 16 x 2 frame, label 63 was
sent as below.

.. code-block:: text

   expected  1fc10000e0000000  2008040000500000   barrier count 0, x 2 to 4
   seen      1fc10000e0010000  20280d0000500000   barrier count 1, x 10 to 13

In every other row a label that is still in the merge bank continues its
region, so its values are only extended before the merge reads them. The
base revision copies each row's values into its merge bank and has no such
window.

2 Repair and tests
==================

Commit 5440a0c holds a word of a frame's first row while the merge bank
holds a row. The flag that marks such a word is a register of the input
stage, so lb_ready gains only a short term of registers. An assertion checks in every run that no
label starts a new region while the merge has still to read it.

The turnover case (three pairs of frames, the second 16 or 64 pixels wide)
ends the rowend run with both outputs always ready and then with both ready
in a random 70% of the cycles, and the final revision's review run ends with
barrier_turnover, the pair above. On the final RTL of commit 2e2563c the
bench stops in both runs.

.. code-block:: text

   run rowend, case turnover: descriptor beat 66 differs
   run review, case barrier_turnover: descriptor beat 65 of 71 (frame 0)
   FAIL  bench        14 of 16 items passed

With the repair both pass, and so does the base revision. With the hold
taken out of a scratch copy, the assertion fires on every new pair. The
revision comparison now runs the rowend run as well as the workload, and
the barrier-disabled final revision gives the base's 16,400 label beats and
2,652 descriptor beats there. The fault showed only with a second frame of
16 to 64 pixels. None of 55 pairs with a wider second frame showed it.

3 Layout
========

The final revision was laid out again from the RTL on the frozen floorplan.
Its layout from commit 5440a0c and from a clean checkout of commit 9f3fa24
is the same, DEF files and netlists byte for byte. The base revision's RTL,
constraints and flow are unchanged, and its DEF files and final netlist
equal those of commit 8d82408. The flow's slacks in ns at the slow corner
are below.

=========  ==========  =========  =========  ==============
Build      Revision    Clock      Routed     After the ECO
                       tree
=========  ==========  =========  =========  ==============
29d7f2d    final       +0.021     -0.099     +0.027
9f3fa24    final       +0.035     -0.246     +0.030
=========  ==========  =========  =========  ==============

Global routing ended with 2,433 tracks over the adjustment on 1,528 edges
and no edge short of tracks. The router and the antenna check found no
violation, and the ECO stage ended after its first round.

4 Sign-off
==========

The final revision was signed off from a clean checkout of commit 9f3fa24
with ``make signoff-final SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record``, then make
final-equiv and make test-final-equiv. The base revision, whose bench now
holds the turnover case, was signed off in the same build with ``make
signoff-base SIGNOFF_JOBS=6 SIGNOFF_RECORD=--record``, and its recorded
figures did not move. Lines of the reports:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 66 s
   PASS  slack        42 of 42 items passed, 711 s
   PASS  ir           2 of 2 items passed, 2726 s
   PASS  mutants      2 of 2 items passed, 2947 s
           note: survivor 19 (all): tps_sram_2p_256x32.sv:31: '~a_we' stuck at 1
           note: survivor 23 (all): tps_labeler_merge.sv:168: u_core_labeler.u_merge.mask[2] stuck at 1
           note: survivor 90 (control): tps_splitter.sv:164: 'lb_valid && lb_ready' stuck at 1 ... in the logic of u_splitter.word_row_zero
   SIGNOFF PASS dingle_tps_final: 30 passed; not applicable: rebuilt, levels, faults, record
   equiv: build/final/flow/final.v is equivalent to the RTL

   PASS  bench        16 of 16 items passed, 62 s
   PASS  mutants      2 of 2 items passed, 2612 s
           note: survivor 21 (all): rtl/tps_labeler_merge.sv:137: u_core_labeler.u_merge.mask[2] stuck at 1
           note: survivor 29 (all): rtl/tps_labeler_merge.sv:200: u_core_labeler.u_merge.same[24] stuck at 1
   SIGNOFF PASS dingle_tps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The new control survivor loads the word_row_zero flag in every cycle. It is
read only while a row's first word waits, and the beat offered behind that
word is in the same row, so no input is known to reach an output. No proof
was run, and it is listed (signoff/pending, mutant_word_row_zero_load).

The final revision's main figures are below, before as runs/signoff.csv held
them from run rtl_repairs, and now.

===========================  ============  ============
Figure                       Before        Now
===========================  ============  ============
setup slack (ns)             +0.028        +0.030
hold slack (ns)              +0.011        +0.042
synthesised cells            145,798       145,536
cell area (mm2)              2.606         2.595
power (mW)                   249.6         249.4
IR drop VDD / VSS            0.280% /      0.248% /
                             0.291%        0.301%
worst frame (cycles)         109,958       109,958
mutants, control             28/30, 20/20  28/30, 19/20
coverage, lines / branches   1,894/1,896,  1,896/1,898,
                             710/712       711/713
===========================  ============  ============

The views of the new layout read within 3.6 ps of its sign-off run (make
views-signoff). The stricter antenna deck finds no marker on either GDS
file of this build. Not run on them: the kit's extra DRC rules and the
release bars.
