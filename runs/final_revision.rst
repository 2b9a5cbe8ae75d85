.. ===========================================================================
.. final_revision.rst : layout and sign-off of the final revision
.. ===========================================================================

==============
Final revision
==============

1 Layout
========

The final revision (eco/final.patch, specification section 9) is laid out by
make final-gds on the base's floorplan, pins, macros and power grid, read
from the base's database (run corrected_base). The first layout of the
patch (run final_layout, patch of commit 01e679f) ended its ECO stage at
-0.009 ns setup after three rounds, with 20 more ends below +0.03 ns.

Its worst path ran from the held merge target of the core labeler,
u_core_labeler.held_target[5], through a chain of ten repair buffers that
wandered 600 um down the die to the equivalence table's 63 entries, and
from there through the table's lookup mux to u_core_labeler.up_root_q[32]:
1.57 ns of buffers before 3.6 ns of logic. The RTL followed the held pairs
in every table entry (table_d) and then looked the label up in that next
state, so each held target fed all 63 entries ahead of the lookup. At
global route this path read -1.75 ns.

Removing the repair buffers on the failing paths and buffering them again
in the ECO stage was tried on a copy (not kept): the stage's repair then
inserted almost no buffers and ended at -0.79 ns.

The fix is in the patch's RTL: the lookups now read the registered table
first and follow the held pairs on the one entry read. It gives the same
value as before (table_d[label] = in_use[label] ? follow(table_q[label]) :
label, and 0 for label 0), and the bench, coverage and the equivalence proof
were run again on it. The held targets now feed ten lookups after the mux.

The table gives the slow-corner setup slack of each stage, from the flow,
for the two layouts.

=====================  ===================  ===================
Stage                  final_layout         final_revision
=====================  ===================  ===================
tree, after repair     +0.010 ns            +0.055 ns
global route           -1.750 ns            -0.012 ns
routed                 -0.318 ns            -0.026 ns
ECO                    -0.009 ns (3 rounds) +0.061 ns (1 round)
ECO hold, fast corner  +0.068 ns            +0.073 ns
=====================  ===================  ===================

Synthesis gives 143,464 cells for the final revision against 120,640 for
the base. After routing, the own check (make final-checks) reads:

.. code-block:: text

   PASS  macros      15 macros, 15 in the base; 0 missing, 0 added, 0 moved or turned
   PASS  outline     die 3096.00 x 2064.00 um, core 3075.84 x 2041.20 um at (10.08, 11.34), 808 rows
   PASS  grid        special wiring of VDD 27569, VSS 27636 shapes as the base's
   INFO  growth      standard cells       151,170    172,171   +13.89%
   INFO  growth      registers             17,923     18,150    +1.27%
   INFO  growth      cell area (um2)    2,398,169  2,574,323    +7.35%
   INFO  growth      utilisation (%)        58.44      61.25    +2.81 pt
   PASS  utilisation 61.25% (at most 62%)

The requirements ask for about 8% more cells than the base; the cell area
grew by 7.35% and the count of standard cells by 13.89%, tie cells, hold
buffers and the line buffer's capture registers for the barrier ring
included.

2 Reroute stage
===============

The whole sign-off run of this layout failed its parasitics check on one
net at every corner:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 173405 loaded nets have no or partial
              parasitics (unrouted or open?): net42174

In the sign-off command's SPEF, the driver's node of net42174 (from
rebuffer42184/X to nine gates of the core labeler) has no resistor to the
rest of the net. The router reports no open, the layout tool's own
extraction annotates the net whole, and lvs passed on the same GDS, so the
wire is whole in the layout; why the sign-off extraction splits it was not
found. Routed again by itself, in another shape, the net extracts whole
(parasitics passed on the copy, 3 of 3). The stage make final-reroute
(flow/reroute.tcl) now routes the nets listed in
flow/dingle_tps/final_reroute.txt again after the ECO stage, and stops if a
listed net is missing or if timing, router or antenna results are not
clean.

3 Sign-off
==========

The whole sign-off command ran on the layout of section 1 (patch of commit
0156183, before the reroute stage), with --record, at eight jobs in 61
minutes: SIGNOFF FAIL, 27 groups passing and three failing.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  mutants      2 of 3 items passed
         fail pending/all: nothing fails under the pending row dingle_tps_final:mutants:all: remove the row
   FAIL  rtl          5 of 6 items passed
         fail registers: 2433 of 16745 registers' next states differ from the RTL: u_splitter.allocated[10], ...
   figures: setup_slack_ns=0.069308 hold_slack_ns=0.04339 power_mw=250.24 cell_area_um2=2.5743e+06

* parasitics: one net, fixed by the reroute stage of section 2.
* mutants: the draw now passes (the row of signoff/pending that listed 24
  of 30 is removed). Five mutants survive: three of the base's (the core
  labeler merge's mask[2] and rootless[2] in the new-label count, and the
  control mutant of chosen_used in the provisional logic), the line
  buffer's a_we stuck at 1 in the read data of line memory 0 (read data
  that no slot takes in that cycle) and, in control, the splitter's
  row_complete stuck at 0 in the continuation of a region's row. None has a
  test that catches it yet; they are listed, not argued away. For
  rootless[2] a search was run in the model, with the mutant's count of new
  labels copied into it, over most of 20,400 frames (it stopped at its time
  limit) of a comb whose spine row
  gives words with a new label in the third core run beside up to 50 blobs
  that hold labels: the mutant's condition (12 labels free just after such
  a word) was met, but never before a word that could take a spare label,
  so no frame that tells the two apart was found.
* rtl registers: 2,269 registers differ and 164 have no partner, all in
  u_splitter, whose final revision adds more tables declared from index 1;
  this is the base's tool fault (signoff/pending), and the final revision's
  equivalence proof (make final-equiv) passes.

The figures of this run are the final revision's rows of runs/signoff.csv.

4 Both revisions from a clean checkout
======================================

``make -j 2 signoff`` ran on a clean clone of commit b1ac1fc with an empty
HOME and ended with exit 0 after 125 minutes (eight threads a flow, eight
jobs a sign-off run). It built both revisions to GDS, their views and own
checks (scan shift, equivalence proofs, layout, tie, feed-point, macro,
outline and grid checks, the beat comparison), and ran the sign-off command
on each. The base's layout came out byte-identical to that of run
corrected_base, and the final revision's ECO database to that of section 1.
The last lines of the two runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2598 s
   PASS  mutants      2 of 2 items passed, 2714 s
   OPEN  rtl          5 of 6 items passed, 2813 s
   PASS  ir           2 of 2 items passed, 2846 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN dingle_tps (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 1224 s
   PASS  parasitics   3 of 3 items passed, 914 s
   PASS  lvs          12 of 12 items passed, 3226 s
   PASS  mutants      2 of 2 items passed, 3340 s
   OPEN  rtl          5 of 6 items passed, 3593 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN dingle_tps_final (not signed off): 30 passed; open: rtl; not applicable: rebuilt, levels, faults

Both are open on the register check's tool fault alone (signoff/pending),
so neither revision is signed off.

The two sign-off runs cannot share the machine's 47 GB: each run's own
process holds about 12 GB besides its tools. A release run of the base,
started beside the clean run's sign-off runs, was stopped by the system for
want of memory twice (after 18 groups had passed the second time), and is
not counted.

The release bars then ran alone on the final revision in the same checkout
(``signoff run signoff/dingle_tps_final.toml --release``, eight jobs):

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 3595 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL dingle_tps_final (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

A release allows no open item, so the tool row fails it; every other group
passed. The base's release run was not run alone, for want of time.
