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

=====================  ======================  ===================
Stage                  final_layout            final_revision
=====================  ======================  ===================
tree, after repair     +0.010 ns               +0.055 ns
global route           -1.750 ns               -0.012 ns
routed                 -0.318 ns               -0.026 ns
ECO                    -0.009 ns (3 rounds)    +0.061 ns (1 round)
ECO hold, fast corner  +0.068 ns               +0.073 ns
=====================  ======================  ===================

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

The whole sign-off run of the layout of section 1 failed its parasitics
check on one net at every corner:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 173405 loaded nets have no or partial
              parasitics (unrouted or open?): net42174

Net net42174 runs from rebuffer42184/X (sg13g2_buf_1, placed FS at
1349.76, 408.24 um) to nine gates of the core labeler. The router reported
no open and lvs passed on the same GDS.

2.1 Layout of the net
---------------------

Pin X of the driver is a Metal1 bar at x 1351.06 to 1351.36 um and y 408.84
to 410.00 um. The router enters it with a Via1_XY at (1351.200, 409.080) and
runs Metal2 straight down to a junction at (1351.200, 406.140), where four
Metal2 wires and a Via2 meet. The ECO stage's DEF lists them in this order,
with other lines of the net left out:

.. code-block:: text

   NEW Metal2 ( 1351200 406140 ) ( * 409080 )
   NEW Metal2 ( 1351200 403200 ) ( * 406140 )
   NEW Metal2 ( 1351200 406140 ) ( 1351680 * )
   NEW Metal2 ( 1350240 406140 ) ( 1351200 * )
   ...
   NEW Metal2 ( 1351200 406140 ) Via2_YX
   NEW Metal1 ( 1351200 409080 ) Via1_XY

The via's cut lies inside the pin and its Metal1 pad reaches 5 nm past the
pin's left edge. Every point is on the grid, and the four patch rectangles
of the net (RECT) are written to the DEF. In the sign-off run's GDS (the
copy that drc checked), the net's Metal2 is one polygon from the via's pad
at y 409.225 through the junction to the sinks, so the layout is whole.

2.2 Cause
---------

Sign-off's extraction does not read the GDS. It reads the DEF into a
database, and extract_parasitics first orders each net's wires into a tree
from the driver (OpenDB's order_wires). The DEF holds each wire and via as a
statement of its own, so the tree must be rebuilt from the shapes. For
net42174 it was rebuilt wrongly: the driver's path ends at the junction,
and the other eight pins form a second path, started at _195570_/A1, that
passes the same point with no junction to the first. The SPEF shows a
resistor from the driver (the Via1's 20 ohm and 2.94 um of Metal2) whose
far node 6 appears in no other resistor:

.. code-block:: text

   1 *462724:X *128975:6 21.3816
   2 *391364:A1 *128975:14 20.5104

A reduced DEF with the nine cells and this net alone, read and extracted by
the same OpenROAD with the logged cut resistances and rules, gives the same
resistors. The table gives the ordered wire for changes to its statements.

=================================================  ==============
Wires of net42174 in the reduced DEF               Ordered wire
=================================================  ==============
as the ECO stage wrote them, 32 statements         split
wire east of the junction listed after the next    whole
Via2 of the junction listed after the wire west    whole
wire from y 403.20, wire east or Via2 removed      whole
one of 26 shapes away from the junction removed    split
=================================================  ==============

The shapes are the same in the first three rows, so the split comes from
the order of the DEF's statements and not from the layout. It needs a point
where several wire ends and a via meet and where a wire that ends there is
listed right before one that starts there, which the ordering step reads
as one path through the point. Read in the public source of that step, its
pruning of duplicate zero-length joins at such a point then drops the only
join to the driver's wire. This was not traced in the program itself. The
layout tool's own extraction joins the reduced net, its driver's resistor
meeting the other eight pins' at one node, as lvs joined the whole net.

2.3 Fix
-------

The hand-written net list is removed. scripts/check_split_nets.py reads a
routed DEF with OpenROAD, orders its wires as the extraction does, and lists
every net whose terminals fall into more than one piece of its ordered wire
or that has no wire. The reroute stage runs it on the ECO stage's DEF,
routes the listed nets again (flow/reroute.tcl), and runs it on the final
DEF, which must list none. With an empty list the ECO stage's layout is
kept. The stage stops unless timing, router and antenna results are clean,
and it stops on a net list that lacks its end line. The check fails on the
bad inputs of tests/reroute (the routed order of net42174, the net with its
first via removed, an unrouted net, a DEF cut short and a missing DEF) and
passes on the reordered and the rerouted net, 12 cases in all.

The check read the release 1.0 layouts as follows. Its count of routed nets
equals the count of loaded nets of the parasitics check.

================================================  ============  ==============
Layout                                            Routed nets   Split
================================================  ============  ==============
final revision, ECO stage                         173,405       1 (net42174)
final revision, reroute stage                     173,405       0
final revision, driver's via of net42174 removed  173,405       1 (net42174)
base                                              152,207       0
================================================  ============  ==============

The stage (both checks and flow/reroute.tcl, as the make target runs them)
was replayed with four threads on release 1.0's ECO database of the final
revision. The table compares the net before and after it.

=========================  ===================================  ===================================
Item                       ECO stage                            Reroute stage
=========================  ===================================  ===================================
driver to first branch     Via1, Metal2 down to (1351.20,       Via1, Metal2 down to (1351.20,
                           406.14)                              406.14), Metal2 east to (1351.68,
                                                                406.14)
junction                   4 Metal2 wires and a Via2 at         2 Metal2 wires, a Via1 and a Via2
                           (1351.20, 406.14)                    at (1351.68, 406.14)
_195570_/A1 reached by     Metal2 west and a Via1               Metal1 west
split-net check            1 of 173,405                         0 of 173,405
sign-off parasitics        0 of 3 items                         3 of 3 items (section 4)
=========================  ===================================  ===================================

It found net42174 alone and routed it again with 0 router and 0 antenna
violations and no failing end (slow setup +0.061 ns, fast hold +0.073 ns),
in 117 s with both checks. The final DEF it wrote is byte-identical to
release 1.0's. On the base's ECO database it listed no net and kept the
layout.

No sign-off run was made on the changed flow. The fault stays in the
extraction's wire ordering. Because the check runs the same OpenROAD as
sign-off, a later version that splits other shapes shows up in it.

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
