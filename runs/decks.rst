.. ===========================================================================
.. decks.rst : kit's extra DRC rules and stricter antenna deck
.. ===========================================================================

==========================================
Extra DRC rules and stricter antenna deck
==========================================

The routed GDS of dingle_tps passes the sign-off command's drc check on
the kit's 590 main rules, with the kit's extra rules left out by the
configuration (``[decks] extra_rules = false``). The sign-off antenna check
reads the technology LEF's rules on the database, not the GDS. Two further
decks are therefore run on the GDS files of release 1.0 (commit b1ac1fc):
the kit's extra rules and the stricter copy of the kit's antenna deck given
in the sign-off command's closing notes.

The stricter antenna deck is clean on both revisions. The extra rules did
not end on either revision's GDS. Both runs were stopped in the deck's
layer derivations, before its first rule, so no rule of the extra deck has
been checked on release 1.0. The kit's three SRAM macros are clean on their
own under the same rules, in flat and in deep mode.

On release 1.1 both decks ended on both revisions. The stricter antenna
deck is clean (section 6). The extra rules ended after 6.7 and 6.9 hours on
one core each, and their only markers are five of rule M2.c1 inside the
two-port SRAM's row decoder, which the macros alone do not show, and none
in the block's own layout (section 9).

1 Runs
======

1.1 Layouts
-----------

Both GDS files are the copies of release 1.0's layouts, read in place. The
table gives them.

.. list-table::
   :header-rows: 1

   * - Revision
     - GDS
     - Top cell
     - sha256
     - Size
   * - Base
     - build/r10/flow/final.gds
     - dingle_tps
     - e60a5f06...
     - 194 MB
   * - Final
     - build/r10/final_flow/final.gds
     - dingle_tps
     - 284eacf3...
     - 227 MB

1.2 Settings
------------

KLayout 0.30.8 runs the kit's deck files where they lie in
$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks. The extra rules
are sg13g2_maximal.drc (sha256 95166123...). The antenna copy is written
into the output folder at run time. Every run of this record used deep mode
and one thread, which decks.mk pins. Each deck ran with::

    make -f decks.mk decks-extra DECKS_GDS=GDS DECKS_OUT=build/h_decks/REVISION
    make -f decks.mk decks-antenna DECKS_GDS=GDS DECKS_OUT=build/h_decks/REVISION

The table gives each run on the GDS it read. The machine was shared with a
layout run on eight threads, and its load stayed between 14 and 17 on 15
cores, so every run took 60 to 100% of one core.

.. list-table::
   :header-rows: 1

   * - Deck
     - Revision
     - Rules
     - Wall time
     - CPU time
     - Peak memory
     - Markers
   * - Stricter antenna deck
     - Base
     - 31
     - 3,709 s
     - not read
     - 7.4 GB
     - 0
   * - Stricter antenna deck
     - Final
     - 31
     - 4,726 s
     - 4,716 s
     - 8.5 GB
     - 0
   * - Extra rules
     - Base
     - 272
     - stopped after 8,204 s
     - 7,390 s
     - 4.5 GB
     - none checked
   * - Extra rules
     - Final
     - 272
     - stopped after 8,026 s
     - 7,223 s
     - 4.6 GB
     - none checked

The base's antenna run is the one of 25 December at 01:09, on the same GDS
(the sha256 above), with the same sed copy, deep mode and one thread. It
was not run again, because the two extra runs and the final's antenna run
held the 16 GB and four threads allowed beside the layout run.

2 Threads and run mode
======================

The kit's runner, run_drc.py, runs each deck and each table of the main
rules in a process of its own (``--mp``), and passes ``--density_thr`` to
every deck as its thread count. The extra rules are one deck, so they run
in one process whatever ``--mp`` is. Both decks take ``threads`` and
``run_mode`` as variables. The mode is flat for ``flat`` and deep for any
other name, ``tiled`` included, and neither deck calls ``tiles``, so no
tiled mode can be reached without editing the deck. Tiling would also
change the results of the operations that have no fixed range (areas,
holes, interacting shapes and the deck's own Ruby loops over edge pairs),
so it would not run the same rules. KLayout uses the thread count in tiled
mode and in deep mode's hierarchical processor. Flat mode took over 15 GB
on first_layout and did not end.

Deep mode was measured with one and three threads on the base's full GDS
and on a 200 x 200 um window of standard cells and routing cut from it at
(1900, 1050) um. The table gives the results.

.. list-table::
   :header-rows: 1

   * - Layout
     - Threads
     - Wall time
     - CPU time
     - Reached
   * - Base, full GDS
     - 3
     - 764 s, stopped
     - 774 s
     - deck line 1653 (M4_density)
   * - Base, full GDS
     - 1
     - 479 s, stopped
     - 465 s
     - deck line 1563
   * - Final, full GDS
     - 1
     - stopped
     - 847 s
     - deck line 1657 (size_Cont)
   * - Window of the base
     - 3
     - 494 s
     - 466 s
     - end, 1,484 markers in 23 rules
   * - Window of the base
     - 1
     - 533 s
     - 476 s
     - end, 1,484 markers in 23 rules

Three threads took as much CPU time as one and gave no speed-up on either
layout, so the extra threads did no measurable work. Deep mode spreads its
work over cells, and most of the block's routing lies in the top cell,
which is the likely reason. The window's markers are all at its cut edge, where standard cells
and wells are cut off, and are not layout faults. decks.mk therefore pins
one thread and deep mode. The thread count and mode are set with ``:=``,
so that a value in the environment cannot change them, and can be changed
only on the make command line. scripts/run_decks.sh refuses a thread count
that is not a whole number from 1 to the number of cores, and a mode other
than deep or flat, which the decks would quietly run as deep. It fails
unless the deck's log repeats both settings, and it writes them, with the
GDS's sha256, the CPU time and the peak memory, to DECK.settings beside the
report.

3 Results
=========

3.1 Stricter antenna deck
-------------------------

On both revisions the deck read the whole block, the SRAM layouts
included. No gate reaches a cumulative metal ratio of 200 or a via ratio of
20 over the part of its net that meets no diffusion at or below the layer.
The router's antenna repair left its diodes (sg13g2_antennanp) in the
block, and the SRAMs are drawn in full, so nets into their pins end on the
macros' own gates and drivers. No fix is needed.

.. code-block:: text

   antenna: klayout exit 0 after 4726 s
   PASS  antenna: 0 markers in 31 rules

The final revision's run repeats the result of the earlier run on the same
GDS (4,347 s on a less loaded machine).

3.2 Extra rules
---------------

The deck first derives its layers (deck lines 1440 to 2021) and only then
writes the first of its 292 rule outputs. Both runs were stopped at 13:50
at deck line 1993, still in the derivations, so the extra rules give no
result on release 1.0. The wall times include 11 minutes in which both
runs were held for the window's measurement and about 11 minutes that
KLayout took to stop. The log of each operation, with its deck line,
shows where the time goes. The table lists the slowest deck lines of the
base's run, with the final's beside them.

.. list-table::
   :header-rows: 1

   * - Deck line
     - Operation
     - Base
     - Final
   * - 1275 (ext_enlarge_inside)
     - sized and ``&``, in steps
     - 3,473 s
     - 3,475 s
   * - 859 (ext_interacting)
     - drc
     - 1,933 s
     - 1,738 s
   * - 1038 (ext_not)
     - ``-``
     - 506 s
     - 514 s
   * - 377 (ext_and)
     - ``&``
     - 499 s
     - 531 s

Deck line 1275 grows a layer inside another in steps of a fixed size, one
sizing and one boolean per step over the whole block. The derivation
size_Cont (line 1657) takes 29 steps of 0.21 um, at about 85 s each here. The latch-up rules take
the same path later, LU.a with 200 steps of 0.1 um inside NWell (line 2838)
and LU.c, LU.c1 and LU.d1 with 29 steps each. On the window of section 2
the derivations took 78 s of the 533 s, and the four latch-up rules 273 s,
LU.a alone 161 s, so the latch-up rules can be expected to be the longest
part of a full run too. On first_layout the whole deck took 18,774 s on
one core.

3.3 Kit macros
--------------

On first_layout the extra rules left 5 markers of rule M2.c1, all Via1
squares of the via cell M2_M1_CDNS_7564817252140 in the row decoder
(RM_IHPSG13_2P_ROWDEC6) of the two-port SRAM, which stand for 23 places in
the nine two-port macros (for example u_front_end.u_line_ram_0 at (391.73,
239.38) um). Each via is enclosed by 0.035 um on one long side and by 0.05
um or more on the other three, which rule M2.c1 allows, and the markers
came and went in deep mode with the decoder's neighbours, while a flat run
left none. The same macros are placed in both revisions of release 1.0, so
the same markers can be expected when the extra rules end.

Each macro of the block was run alone from the kit's GDS, read in place
from $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds with the macro as top
cell. Flat mode decides a marker, because it sees every shape merged,
while deep mode also reports the splits of shapes between cells. The table
gives the runs.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Mode
     - Wall time
     - Peak memory
     - Markers
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 9
     - flat
     - 939 s
     - 1.16 GB
     - 0
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 9
     - deep
     - 511 s
     - 0.51 GB
     - 0
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 5
     - flat
     - 776 s
     - 1.05 GB
     - 0
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 5
     - deep
     - 334 s
     - 0.49 GB
     - 0
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - flat
     - 429 s
     - 0.75 GB
     - 0
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 1
     - deep
     - 232 s
     - 0.44 GB
     - 0

All three macros meet the extra rules on their own. A marker that the
block's run later reports inside a macro comes either from deep mode's
split of the macro's shapes, as with M2.c1, or from a shape of the block
that meets the macro, and a flat run of the macro with the block's shapes
around it decides which.

4 Bad inputs
============

tests/decks/run.sh (``make -f decks.mk test-decks``) draws small layouts
with KLayout's Python module and runs both decks on them. It takes about
two minutes. Each bad layout must fail on its rule with the stated count,
and each clean one must pass. The table lists the cases.

.. list-table::
   :header-rows: 1

   * - Input
     - Expected
   * - Metal1 and Metal2 squares joined by a Via1
     - extra rules pass
   * - A 0.3 x 0.3 um Metal2 square, at the top and inside a placed cell
     - extra rules fail, M2.d once
   * - A gate joined to its driver on Metal1
     - antenna deck passes
   * - A gate on a 20 x 20 um Metal1 plate, at the top and inside a placed cell
     - antenna deck fails, Ant.b on all seven metals
   * - The same plate, with the driver joined only through Metal2
     - antenna deck fails, while the kit's own deck passes it
   * - A clean and a bad layout through decks.mk
     - exit 0, and exit 2 with the extra rules failing
   * - Missing GDS, unreadable GDS, missing top cell
     - fail
   * - A time limit of 2 s
     - fail on the time-out
   * - An antenna deck that the sed does not fit
     - fail, 0 of 4 edits
   * - Missing, truncated and short reports, a marker of an undeclared rule
     - fail
   * - A thread count that is unset, 0, not a number or above the cores
     - fail
   * - A run mode that is unset or tiled
     - fail
   * - Thread count and mode in the environment, mode on the command line
     - the pinned thread count and the command line's mode
   * - A deck that does not repeat the thread count, or the mode
     - fail
   * - The log of a whole run, and the same log cut in half
     - pass, and fail short of 292 rule outputs

Before the mode was checked, a run with ``DECKS_RUN_MODE=tiled`` passed
while the deck ran deep mode and logged "tiled mode is enabled".

.. code-block:: text

   ok     mode_tiled                 fail, FAIL  extra: run mode 'tiled' is neither deep nor flat (DECKS_RUN_MODE)
   ok     make_pinned                pass, PASS  extra: 0 markers in 272 rules
   ok     log_cut_off                fail, FAIL  log build/decks_tests/cut_off.log: 47 rule outputs, at least 292 expected
   deck tests passed: 33 of 33 as expected in 102 s

5 Not run
=========

The extra rules have not ended on either revision of release 1.0, so none
of their rules is checked there, and no marker of the block's own layout
(standard cells, routing, fill or power grid) is known or explained. On one
core they take over five hours, and no thread count shortens them. They can
run side by side on the two revisions, in about 5 GB each, with::

    make -f decks.mk decks-extra DECKS_GDS=build/r10/flow/final.gds DECKS_OUT=build/h_decks/r10_base
    make -f decks.mk decks-extra DECKS_GDS=build/r10/final_flow/final.gds DECKS_OUT=build/h_decks/r10_final

and the same targets serve release 1.1 with its GDS paths. A run that is
stopped can be read with ``count_markers.py --progress LOG --min-rules
292``, which gives the rules that ended, their markers and the slowest deck
lines, and fails. The base's antenna run is the earlier one on the same
GDS. The density rules and the kit's own antenna deck on the block were not
run. The sign-off command was not run, and the decks are not part of ``make
ci``, which they would outlast.

6 Release 1.1
=============

Both decks were started side by side, in deep mode on one thread each, on
the GDS files of release 1.1's layouts as built locally from commit 05c0480
(base and final revision). The clean-checkout build of release 1.1 gave GDS
files that differ from these only in the date fields of their library and
structure records (2,370 and 2,364 bytes); their DEF files are equal. The
table gives the runs.

.. list-table::
   :header-rows: 1

   * - Deck
     - Revision
     - GDS sha256
     - Wall time
     - CPU time
     - Peak memory
     - Markers
   * - Stricter antenna deck
     - Base
     - 8e890490...
     - 4,104 s
     - 4,070 s
     - 7.4 GB
     - 0 in 31 rules
   * - Stricter antenna deck
     - Final
     - 088617a7...
     - 4,680 s
     - 4,641 s
     - 8.3 GB
     - 0 in 31 rules
   * - Extra rules
     - Base
     - 8e890490...
     - stopped after 9,960 s
     - not read
     - not read
     - none checked
   * - Extra rules
     - Final
     - 088617a7...
     - stopped after 9,960 s
     - not read
     - not read
     - none checked

The stricter antenna deck is clean on both revisions of release 1.1. The
extra rules were stopped by hand at 15:14 to free the machine for the
sign-off and release runs, which must not share it, after 2 h 46 min on
one core each. count_markers.py --progress read 90 rule outputs in the
base's log and 71 in the final revision's, of at least 292, and the report
with the markers is written only at a run's end. So the extra rules have not
ended on release 1.1 either, and no marker of the block's own layout is
known. The kit's three SRAM macros are clean on their own (section 3).

7 Release 1.1, extra rules to the end
=====================================

The extra rules were run again on the GDS files of release 1.1 from the
clean build of commit 7bc77ed (base sha256 932178cb..., final revision
6a68e0d7...), in deep mode on one thread each, side by side, with the time
limit raised to 30,000 s and nothing stopped by hand. The clean build of
release 1.1's commit 59317e5 gave GDS files that differ from these only in
the date fields of their BGNLIB and BGNSTR records. The table gives the
runs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Wall time
     - Rule outputs
     - Markers in the log
     - End
   * - Base
     - over 19,200 s
     - 235 of at least 292
     - M2.c1: 5, all other rules 0
     - still running in the latch-up rule LU.d1 when this record was
       written
   * - Final
     - 18,735 s
     - 235 of at least 292
     - M2.c1: 5, all other rules 0
     - killed (exit 137) by a memory guard at 22:58, to keep the final
       revision's release run, which held about 30 GB, from running out
       of memory

The deck's log prints each rule's marker count as the rule ends, while the
report with the markers' places is written only at a run's end. In both
logs rule M2.c1 has 5 markers, the count that first_layout's complete run
gave for the five Via1 squares inside the two-port SRAM's row decoder
(section 3.3), which the macros alone do not show in flat or deep mode.
Every other rule that ended counted 0 markers, including the latch-up
rules LU.a, LU.c and LU.c1. The slowest deck lines were the stepped growth
of line 1275 (6,741 s of sizing booleans and 2,441 s of sizings on the
base) and line 859 (3,657 s).

So the extra rules have still not ended on release 1.1. The kit runner's
parallel mode (``--mp``) does not help here, because it runs the extra
rules as one process. The next run should have the machine to itself, with
no sign-off run beside it, for about six hours.

8 Release 1.1, third attempt
============================

The extra rules were started again at the start of a session, in deep mode
on one thread each, side by side, with the time limit at 28,000 s, on the
GDS files of the clean build of commit 59317e5 (base sha256
d4788f39cdfb8235..., final revision 9d6b9036dd9d5632...), which are the
layouts of release 1.1. Beside them ran the base's release run (Release 1.1, section 4.2) and then
a clean make signoff of the release commit.

At about 8,100 s the machine's disk filled: build folders of earlier clean
checkouts were still on it, and the clean make signoff beside the runs
stopped on the same full disk. The script's log lines could no longer be
written, and both runs ended with exit 1, the base's after 9,862 s and the
final revision's after 10,055 s. Their logs hold seven rule outputs each,
NW.a to NW.e1, all with 0 markers, and each report holds the 44 categories
that had been reached, with no marker. About six hours would have been
needed from the restart, longer than was left of the session, so the runs
were not started again. The extra rules have therefore still not ended on
release 1.1's GDS files. The next attempt needs a machine with the disk
cleared first and about six hours with nothing else on it.

9 Release 1.1, extra rules to the end
=====================================

The extra rules were started again at the start of a session, on the GDS
files of section 8 (clean build of commit 59317e5, base sha256
d4788f39cdfb8235..., final revision 9d6b9036dd9d5632..., the layouts of
release 1.1), in deep mode on one thread each, side by side, with the time
limit at 28,000 s. Old build folders were removed first, which left 91 GB
free. No sign-off or layout run shared the machine, and only proofs of up
to four threads ran beside them. Both runs ended with KLayout's exit 0 and
all 292 rule outputs in their logs. The table gives the runs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Wall time
     - CPU time
     - Peak memory
     - Rule outputs
     - Markers
   * - Base
     - 23,965 s
     - 23,966 s
     - 5.7 GB
     - 292
     - M2.c1: 5, all other rules 0
   * - Final
     - 24,959 s
     - 24,960 s
     - 5.7 GB
     - 292
     - M2.c1: 5, all other rules 0

The script's verdict on each report is the expected one:

.. code-block:: text

    extra: klayout exit 0 after 23965 s
    rule                    markers  cells (markers)
    M2.c1                         5  RM_IHPSG13_2P_ROWDEC6:r180 (2), RM_IHPSG13_2P_ROWDEC6:m90 (2), RM_IHPSG13_2P_ROWDEC6:m0 (1)
    FAIL  extra: 5 markers in 1 of 272 rules

The final revision's run ends with the same lines after 24,959 s. In both
runs the only markers are the five of rule M2.c1 in the two-port SRAM's row
decoder cell (RM_IHPSG13_2P_ROWDEC6), the same five Via1 squares that
first_layout's complete run gave (section 3.3). scripts/place_markers.py
puts them at the same 23 places in the nine two-port macros of both
revisions, two or three in each,
for example u_front_end.u_line_ram_0 at (391.73, 239.38) and (392.21,
239.38) um, and g_label_ram[1].u_label_ram at (2684.21, 948.44) um. The
macro instances were read from the DEF of the same build. No marker lies in
the block's own layout (standard cells, routing, fill or power grid), and
every latch-up rule (LU.a to LU.d1) counted 0.

Each of the three SRAM macros is clean under the same rules on its own, in
flat mode, which decides a marker, and in deep mode (section 3.3). The
layout merge takes the macros' cells from the kit's GDS files, and the Via1 squares are
enclosed by 0.035 um on one long side and by 0.05 um or more on the other
three, which rule M2.c1 allows. The five markers are therefore taken as
deep mode's split of the decoder's shapes between cells, and no change to
the block follows from them.

The slowest deck lines of the base's run were the stepped growth of line
1275 (9,017 s of booleans and 3,262 s of sizings, for size_Cont and the
latch-up rules), the interaction check of line 859 (4,771 s) and the
boolean of line 1038 (742 s). The derivations ended and the first rule
(NW.a) was written after 8,843 s, and the latch-up rules took from 12,688 s
to 23,467 s, LU.a 4,315 s and LU.d1 3,697 s.

10 Layouts of commit 9f3fa24
============================

The stricter antenna deck was run on both GDS files of the clean build of
commit 9f3fa24 (run frame_turnover), with the settings of section 1.2 and
the command below. The extra rules were not run on them.

.. code-block:: text

   make -f decks.mk decks-antenna DECKS_GDS=GDS DECKS_OUT=DIR

The table below gives the two runs.

.. list-table::
   :header-rows: 1

   * - Revision
     - GDS sha256
     - Wall time
     - Peak memory
     - Markers
   * - Base
     - a5e79504...
     - 3,290 s
     - 7.3 GiB
     - 0 in 31 rules
   * - Final
     - 80a3f134...
     - 3,995 s
     - 8.2 GiB
     - 0 in 31 rules
