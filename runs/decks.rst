.. ===========================================================================
.. decks.rst : kit's extra DRC rules and stricter antenna deck
.. ===========================================================================

==========================================
Extra DRC rules and stricter antenna deck
==========================================

The routed GDS of dingle_tps passed the sign-off command's drc check on the
kit's 590 main rules, with the kit's extra rules left out by the
configuration (``[decks] extra_rules = false``). The sign-off antenna check
reads the technology LEF's rules on the database, not the GDS. The kit's
extra rules and the stricter copy of the kit's antenna deck given in the
sign-off command's closing notes were run on the routed layouts. The
antenna deck is clean on all three, the final revision's included. On first_layout the extra rules leave 5
markers of rule M2.c1, all inside the kit's two-port SRAM, which are judged
false below.

1 Runs
======

Each deck runs on one core, and both run side by side with::

    make -f decks.mk -j 2 -k decks

The first_layout GDS is that of the flow at commit 280f2e0 (sha256
3dc153b9..., streamed from the final DEF 8e676bd8...), read with the
repository at commit 9a0637e. The corrected_base GDS is that of the flow at
commit 5fae205. The final_revision GDS is the final revision's, from the
patch of commit 0156183 with the reroute stage of commit f59c6d9 (sha256
284eacf3...). KLayout 0.30.8 ran every deck in deep mode. The table gives
each run on the GDS it read.

.. list-table::
   :header-rows: 1

   * - Deck
     - GDS
     - Rules
     - Run time
     - Peak memory
     - Markers
   * - Stricter antenna deck (run-time copy of rule_decks/antenna.drc)
     - first_layout
     - 31
     - 3,554 s
     - 7.1 GB
     - 0
   * - Stricter antenna deck
     - corrected_base
     - 31
     - 3,709 s
     - 7.4 GB
     - 0
   * - Stricter antenna deck
     - final_revision
     - 31
     - 4,347 s
     - 8.3 GB
     - 0
   * - Extra rules (the kit's rule_decks/sg13g2_maximal.drc)
     - first_layout
     - 272
     - 18,774 s
     - 4.9 GB
     - 5, all M2.c1, false
   * - Extra rules
     - corrected_base
     - 272
     - not ended
     - not read
     - not read

.. code-block:: text

   antenna: klayout exit 0 after 3554 s
   PASS  antenna: 0 markers in 31 rules
   extra: klayout exit 0 after 18774 s
   rule                    markers  cells (markers)
   M2.c1                         5  RM_IHPSG13_2P_ROWDEC6:r180 (2), RM_IHPSG13_2P_ROWDEC6:m90 (2), RM_IHPSG13_2P_ROWDEC6:m0 (1)
   FAIL  extra: 5 markers in 1 of 272 rules

2 Running the decks
===================

The sign-off command runs the extra rules when ``extra_rules`` is true, but
that can't be set for a separate run. A configuration that includes
signoff/dingle_tps.toml may not change a value that the included file sets,
and ``-D`` sets only entries of ``[vars]``, which the key does not take.
Only a full copy of the configuration would serve. Its drc check would
also rerun the 590 main rules, which took 2,753 s on about five cores in
the last whole run, and it first holds the GDS to the final DEF, so it can
read neither another GDS nor a small test layout. decks.mk therefore runs
the kit's deck files where they lie.

The extra rules are the deck that the kit's run_drc.py adds unless it is
given ``--disable_extra_rules``. It is run alone, so the main rules are not
repeated. The antenna copy is written into the output folder at run time
with the sed of the closing notes. The copy drops the diode flag of the
whole net and zeroes a layer's ratio only where a diffusion is joined at or
below that layer. The script fails if any of the four edits does not take,
because the copy would then quietly be the kit's own deck.

scripts/run_decks.sh fails on any marker, on a KLayout exit other than 0,
on a time-out (6 hours by default), on a missing or unreadable report, on a
marker of a rule that the report does not declare, and on a report with
fewer rules than the deck writes (272 and 31). scripts/count_markers.py
prints the count by rule and writes every marker to a CSV file with its box
and antenna ratios. scripts/place_markers.py gives the die position of
every placement of a marker that lies in a placed cell::

    python3 scripts/place_markers.py --markers build/decks/extra/extra.markers.csv \
        --gds GDS --top dingle_tps --out build/decks/extra/extra.placements.csv

The variables DECKS_GDS, DECKS_TOP, DECKS_OUT (default build/decks),
DECKS_THREADS, DECKS_RUN_MODE and DECKS_TIME_LIMIT select the input and
the run.

3 Results
=========

3.1 Stricter antenna deck
-------------------------

On first_layout the deck read the whole block (45.9 million shapes on 3,096
x 2,064 um), the SRAM layouts included. No gate reaches a cumulative metal
ratio of 200 or a via ratio of 20 over the part of its net that meets no
diffusion at or below the layer. The router's antenna repair left 11 diodes
(sg13g2_antennanp) in the block, and the SRAMs are drawn in full, so nets
into their pins end on the macros' own gates and drivers. No fix is needed.

3.2 Extra rules
---------------

All 5 markers are Via1 squares of the kit's via cell M2_M1_CDNS_7564817252140
in the row decoder (RM_IHPSG13_2P_ROWDEC6, DEC04) of the two-port SRAM
RM_IHPSG13_2P_256x32_c2_bm_bist, at (9.51, 5.14) and (9.99, 5.14) um in the
decoder's own frame. The deep-mode report gives each marker once for each
orientation of the decoder on the die, so the 5 markers stand for 23
placements in all nine two-port macros. The table lists them by macro.

.. list-table::
   :header-rows: 1

   * - Macro instance
     - Placement
     - Markers and their x (um)
     - y (um)
   * - u_front_end.u_line_ram_0, _2, _4
     - FS
     - 3 each, at 391.73, 392.21 and 411.90
     - 239.38, 878.20, 1517.02
   * - u_front_end.u_line_ram_1, _3, _5
     - N
     - 2 each, at 391.73 and 392.21
     - 642.26, 1281.08, 1919.90
   * - g_label_ram[0], [2]
     - FS
     - 3 each, at 2684.21, 2684.69 and 2704.38
     - 129.76, 1184.38
   * - g_label_ram[1]
     - N
     - 2, at 2684.21 and 2684.69
     - 948.44

Each via is 0.19 um square in a Metal2 bar 0.26 um wide, which a 0.26 um
Metal2 line joins on one long side. On the other long side the bar encloses
the via by 0.035 um. The enclosure is 0.05 um or more on the other three
sides, and rule M2.c1 allows one side below 0.05 um, so the layout meets the
rule as written. The markers depend on how deep mode splits the Metal2 of
the via cell and of the decoder in each context. Three runs on the kit's
macro alone, read from $PDK_ROOT, give the same picture. The table gives
them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Mode
     - Run time
     - M2.c1 markers
   * - Kit's macro, R0
     - deep
     - 372 s
     - 0
   * - Kit's macro, R0 and a mirrored copy (FS)
     - deep
     - 494 s
     - 4
   * - Kit's macro, R0 and a mirrored copy (FS)
     - flat
     - 1,156 s
     - 0

The same geometry passes or fails with its neighbours in deep mode and
passes in flat mode, and the macro's layout in the first_layout GDS is
identical to the kit's. The markers are therefore false, and they come
from neither the flow nor the placement. The kit's Klayout-DRC notes say
that its extra rules have not been verified or tested.

No change to the flow is proposed. If the extra rules become a release
gate, the 23 places should be waived on the kit's SRAM, or the deck run in
flat mode (``DECKS_RUN_MODE=flat``). A flat run on first_layout was stopped
after 40 minutes, having taken over 15 GB without ending its layer
derivations.

4 Bad inputs
============

tests/decks/run.sh (``make -f decks.mk test-decks``) draws small layouts
with KLayout's Python module and runs both decks on them. It takes about
90 s. Each bad layout must fail on its rule with the stated count, and each
clean one must pass. The table lists the cases.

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

.. code-block:: text

   ok     extra_bad                  fail, FAIL  extra: 1 markers in 1 of 272 rules
   ok     antenna_higher_metal       fail, FAIL  antenna: 7 markers in 7 of 31 rules
   ok     kit_antenna_lenient        pass, PASS  kit antenna: 0 markers in 31 rules
   deck tests passed: 22 of 22 as expected in 87 s

5 Not run
=========

The extra rules on the corrected base had not ended when this record was
written, and they were not run on the final revision, so both layouts are
checked by the antenna deck alone. Its SRAMs are
the same kit macros, so the same M2.c1 markers can be expected there. The
extra rules did not end in flat mode on a full layout, and the M2.c1
markers are judged false from the macro alone. The density rules, which
the sign-off run also left out, and the kit's own antenna deck on the block
were not run. The log of the extra rules gives no time for each rule. The
sign-off command was not run, and the decks are not part of ``make ci``,
which they would outlast.
