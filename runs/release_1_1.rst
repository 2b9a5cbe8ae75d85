.. ===========================================================================
.. release_1_1.rst : zero-based registers, reset tree and release 1.1
.. ===========================================================================

===========
Release 1.1
===========

1 Register check
================

Release 1.0 failed the sign-off command's register check of the RTL on
u_splitter alone: 1,058 of 15,259 registers in the base and 2,433 of 16,745
in the final revision. Its notes showed registers paired one bit off
(u_splitter.allocated[10], a label set typed [LABELS-1:1]) and 2,657
registers on each side without a partner (u_splitter.row_count[691] in the
RTL, u_splitter.merge_count[10][0] in the netlist, arrays declared
[1:LABELS-1]).

1.1 Small case
--------------

make regcheck-case synthesises tests/regcheck/case.sv, places it and runs
the register check on it alone. The module holds registers of every
declaration style that the design used: vectors from 1, packed arrays from
1, unpacked arrays ascending and descending from 1, a typedef of a
parameterised set from 1, whole-array copies, variable-index writes, and the
same styles from 0, one level below the top and with 63 entries as in the
splitter. The check pairs all of them:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 13 s
         pass registers: 773 of 815 registers' next states proved equal to the RTL
         pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

So no declaration on its own explains the splitter's mispairing, and the
case shows no fault of the check. The earlier pending rows, which blamed
the check's RTL reader for numbering vectors declared from 1 from 0, are
not borne out by this case and are removed. What in the splitter's code
made the pairing move was not isolated.

1.2 Recode
----------

Every register and table declared from a base other than 0 is now
zero-based, in the base RTL and in the final revision's patch. Label L of
the splitter's sets and tables is held at index L - 1, so every entry keeps
a function and none is constant. The table lists the recoded declarations.

==================  ================================================  ===================
Module              Declarations                                      Index
==================  ================================================  ===================
tps_splitter        label sets, lane_hit, row, merge and region       label L at L - 1
                    tables (region_x_min, region_x_max and
                    region_barrier in the final revision)
tps_distance        early, late, across_row, chain, chain_tail        stage j at j - 1
tps_front_end       lane_offset (held_inner, final revision)          lane n at n - 1
tps_labeler         queue_valid, queue_free, queue_word, queue_side,  stage s at s - 1,
                    table_q, table_d, current_counted [8:7]           entry e at e - 1,
                                                                      bit b at b - 7
tps_labeler_free    count_t (combinational)                           bit k at k - 1
==================  ================================================  ===================

1.3 Proof against release 1.0
-----------------------------

make equiv-recode proves each revision against release 1.0 in both
directions with the project's equivalence proof (mode replace, scan_en and
test_mode held at 0). Matched by function alone, the first attempt on the
base ended undecided after 1,800 s: no register correspondence was
found, since their names differ. scripts/recode_names.py therefore moves the
recoded registers' names of one netlist across the recode (33,566 names in
23 families for the base), and the proof then pairs them. The table gives
the results.

=========  ==========================================  ============  =========  ========
Revision   Proof                                       Names moved   Result     Search
=========  ==========================================  ============  =========  ========
base       release 1.0's netlist against the new RTL   33,566        equal      36 s
base       new netlist against release 1.0's RTL       33,566        equal      33 s
final      release 1.0's netlist against the new RTL   33,027        no answer  155 s
final      new netlist against release 1.0's RTL       33,027        no answer  125 s
final      same, resets named for 4 cycles             33,027        no answer  1,468 s
final      same, registers paired by name              33,027        no answer  162 s
final      unit by unit, both directions (below)       32,642        equal      56 s
final      release 1.0's netlist against the new RTL,  33,027        equal      60 s
           wall budget 7200 s
final      new netlist against release 1.0's RTL,      33,027        equal      66 s
           wall budget 7200 s
=========  ==========================================  ============  =========  ========

The final revision's whole-block proofs first gave no answer, each with the
equivalence script's wall budget of 1800 s: the search found no register
correspondence, although the two netlists then hold the same 18,150
register names, and with registers paired by name it stopped on a register
whose set and clear differ in form (u_ahb_regs.committed[16]). Release
1.0's own final RTL, synthesised again (the netlist is byte for byte release
1.0's), gave no answer against itself either, while release 1.0's routed
netlist of the same RTL was proved in 33 s. The cause was the budget: with
the wall budget at 7200 s (commit 510c238, the notes of the tools, section
3), the same two jobs are proved: ``make pdn equiv-recode-final`` from a
clean checkout of commit 0ea5667, with an empty HOME, ended with exit 0 in
663 s, with both directions equal in 60 s and 66 s of search on four
threads. Its renamed netlists are byte for byte those of the runs at
1800 s.

The final revision's recode was first proved unit by unit with make
equiv-recode-final-units (commit 59317e5). Only five source files differ
between the revisions (splitter, distance, front end, labeler and its free
count), and the script first checks that every other source, the top
included, is the same text. Each recoded unit is then synthesised alone,
with its parameters as the top instantiates it, its register names are
moved across the recode by scripts/recode_names.py --unit, and it is proved
against the other revision's RTL of the same unit, in both directions. The
table gives the results (search time, three threads).

================  ==================  ============  ==============  ==============
Instance          Module              Names moved   Old netlist     New netlist
                                                    against new     against old
                                                    RTL             RTL
================  ==================  ============  ==============  ==============
u_splitter        tps_splitter        23,556        equal, 8 s      equal, 6 s
u_distance        tps_distance        8,271         equal, 3 s      equal, 3 s
u_front_end       tps_front_end       759           equal, 4 s      equal, 4 s
u_fg_labeler      tps_labeler CORE=0  26            equal, 5 s      equal, 6 s
u_core_labeler    tps_labeler CORE=1  30            equal, 8 s      equal, 9 s
================  ==================  ============  ==============  ==============

Since the top and the other units are the same text, the five proofs make
up a proof of the whole revision. The run took about 18 minutes, nearly all
of it in synthesis. make test-recode-units shows the script failing on a
changed source outside the units and on a splitter whose lb_ready also
waits for a free merge bank within a row (a difference in both directions),
and ending incomplete (exit 3) when only one unit is proved.

The whole bench passes on both recoded revisions (design and bench groups of
the sign-off command), and the register check passes on the base's netlist:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1230 s
         pass registers: 17909 of 17915 registers' next states proved equal to the RTL
         pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

2 Pixel reset tree
==================

In release 1.0 timing-driven placement and repair had buffered the pixel
reset into chains: its 1,464 loads sat 5 to 17 buffers below the reset mux
after placement and 12 to 29 below it after the ECO stage. The placement
stage now removes the placer's buffers on that net (304 in the base, 271 in the final revision) and
builds a balanced tree before any repair (flow/reset_tree.tcl). The loads
are split in halves across the longer side of their box until a group of at
most eight fits one sg13g2_buf_4, and the buffers are grouped the same way,
level by level, under sg13g2_buf_8. The result is 210 buffers in four
levels, with every load four buffers below the root. The tree's nets are
kept from repair. The trunk from the mux to the root crosses the die and is
left to repair.

The table gives the pixel reset's worst recovery and removal slack from the
flow, before and after timing repair.

The tree stage reports before its repair, with the tree's clock built and
placement parasitics; the ECO stage reports after its last round, with
sign-off's parasitics. The ECO's repair leaves the tree alone, so its first
and last reports agree. Base and final revision come from the clean build
of release 1.1.

=================  ==========  ============  ============  ============  ============
Revision           Corner      Recovery,     Recovery,     Removal,      Removal,
                               before        after         before        after
=================  ==========  ============  ============  ============  ============
base               slow        +1.442 ns     +2.124 ns     +2.801 ns     +2.555 ns
base               fast        +3.632 ns     +4.484 ns     +1.251 ns     +0.995 ns
final              slow        +0.958 ns     +1.430 ns     +3.200 ns     +3.269 ns
final              fast        +3.589 ns     +4.326 ns     +1.255 ns     +1.225 ns
=================  ==========  ============  ============  ============  ============

The final revision's tree holds 216 buffers over 1,502 loads, in four
levels, after 271 placement buffers were removed.

3 ECO stage on sign-off's parasitics
====================================

Release 1.0's ECO stage timed the routed block with the layout tool's own
extraction at nominal RC and the kit's Liberty, and repaired setup to 60 ps
to stand in for the slow corner's larger capacitance. It now reads the
parasitics that sign-off times: OpenROAD extracts the ECO's DEF with the
kit's nominal rules (the views' SPEF step), and each corner reads its own
copy, with every capacitance times 1.12 at the slow corner and 0.88 at the
fast one (flow/corner_rc.tcl, scripts/scale_spef.py). It also reads the
platform's standard-cell Liberty, which sign-off reads. The layout tool's
own extraction gave about 2.2% more wire capacitance and read the worst slow
setup path about 60 ps below sign-off, and the kit's standard-cell Liberty
read up to 150 ps below it. The platform's SRAM Liberty is not read, since
the layout tool takes its max_capacitance of 6.4e-14 for picofarads and
then flagged 300 SRAM outputs.

The table compares the ECO stage's last timing of the base with sign-off's
on the same layout (run base_slack2, signoff --only slack, parasitics).

=============================  =============  =============  ==========
Check                          ECO stage      Sign-off       Difference
=============================  =============  =============  ==========
setup, func, slow              +0.0437 ns     +0.0455 ns     -1.8 ps
hold, func, slow               +0.0636 ns     +0.0624 ns     +1.2 ps
hold, func, fast               +0.0113 ns     +0.0113 ns     0.0 ps
=============================  =============  =============  ==========

The remaining difference is under 2 ps, against 38 ps with the old
extraction (ECO +0.083 ns, sign-off +0.045 ns on the first layout of the
recoded base), so the setup margin falls from 60 ps to 20 ps and the hold
margin stays at 10 ps. The 20 ps covers that difference and the few ps by
which a round's rerouting moves ends after its last timing. With these
parasitics the base needed no repair round (only the scan enable's port
buffer), and the final revision closed in two rounds at +0.0226 ns, where
sign-off read +0.0235 ns (0.9 ps apart).

4 Sign-off and release runs
===========================

4.1 First clean run
-------------------

A clean checkout of commit 7bc77ed ran ``make -j 2 signoff`` with an empty
HOME (exit 2 after 5,808 s). Both layouts were built, and their GDS files
equal the local builds except for the date fields of their records; the
DEF files are equal.

The base's whole sign-off run passed 29 groups and failed the record of
figures alone:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
         fail wire_length_um: 1.15e+07, recorded as 1.099e+07 (within 2.2e+05)
   SIGNOFF FAIL dingle_tps (not signed off): 29 passed; failed: record

The wire length grew by 4.6%: the base's ECO stage now makes no timing
round, where release 1.0's inserted hold buffers and rerouted 151 nets, and
its placement differs after the recode. The final revision's own check make
final-equiv gave no answer (section 5), so make stopped before the final
revision's sign-off run. In the same checkout the base's routing figures
were recorded again (signoff run --only routing --record, wire length
1.15002e+07), and the final revision's whole run was made with --record:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3017 s
         pass registers: 18136 of 18142 registers' next states proved equal to the RTL
   PASS  frozen       4 of 4 items passed, 1420 s
   SIGNOFF PASS dingle_tps_final: 30 passed; not applicable: rebuilt, levels, faults, record

The base's release run followed alone on the same build, with the checkout
at commit ae85aab (the renewed record):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3139 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dingle_tps: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 3,224 s and ran beside no other sign-off run. The final
revision's release run was started alone on the same build and was killed
by the kernel for want of memory after 2,524 s, with 23 groups passed, when
other jobs had been started beside it (section 4.2 says what a run needs).

4.2 Release 1.1
---------------

Commit 59317e5 runs the final netlist's own proof after both sign-off
runs, where it had stopped make before the final revision's run, and adds
the unit-by-unit proof of section 1.3. It changes no source, constraint or
layout script. A clean checkout of it ran ``make -j 2 signoff
SIGNOFF_JOBS=4`` with an empty HOME (exit 2 after 13,796 s). Four jobs for each sign-off
run, in place of eight, kept its memory below what the machine held beside
the extra DRC rules (Extra DRC rules and stricter antenna deck), since a run at eight jobs held 38 GB
at its peak.

Both layouts equal those of section 4.1: the DEF files and netlists are the
same, and the GDS files differ only in the date fields of their BGNLIB and
BGNSTR records. The base's run ended:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 5040 s
   PASS  mutants      2 of 2 items passed, 5749 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dingle_tps: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final revision's run ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 1294 s
   PASS  rtl          7 of 7 items passed, 4662 s
   PASS  mutants      2 of 2 items passed, 5928 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dingle_tps_final: 31 passed; not applicable: rebuilt, levels, faults

make final-equiv then gave no answer (exit 2), as in section 1.3, and so
make signoff ended with exit 2.

The final revision's release run followed on the same build, alone, with
eight jobs:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 1273 s
   PASS  mutants      2 of 2 items passed, 3661 s
   PASS  rtl          7 of 7 items passed, 3872 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dingle_tps_final: 31 passed; not applicable: rebuilt, levels, faults

It took 4,059 s and ran beside no other sign-off run.

The base's release run was then the one of section 4.1, on a layout equal
to this build's, and commit 59317e5 was named release 1.1 until the runs of
section 4.3.

The base's release run was made again on this build of 59317e5, alone, with
four jobs and nice 5, beside the two extra-rule DRC runs of Extra DRC rules
and stricter antenna deck, section 8 (started 00:23 UTC, the 26th):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 4052 s
   PASS  rtl          7 of 7 items passed, 4723 s
   figures: bench_frame_cycles=1.027e+05 synth_cells=1.2062e+05 ... power_mw=233.18 period_ns=6.45 setup_slack_ns=0.045503 hold_slack_ns=0.011324 ...
   SIGNOFF PASS dingle_tps: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 5,423 s, with a peak of 13.2 GB in the sign-off command's own
process, and ran beside no other sign-off run.

4.3 Release 1.1 at commit 0ea5667
---------------------------------

Commit 510c238 gives every equivalence proof the tool's default wall budget
of 7200 s in place of 1800 s, with which the final netlist's own proof is
decided (the notes of the tools, section 3), and commit ca32197 adds that
proof's bad-input test (tests/equiv: ds_tvalid's output buffer made an
inverter must be found unequal, and a missing netlist must fail) as make
test-equiv in make ci and make test-final-equiv in make signoff, after make
final-equiv. Commit 0ea5667 changes only the recode targets' comments. No
source, constraint or layout script changed since 59317e5.

A first clean checkout of 0ea5667 ran ``make -j 2 signoff SIGNOFF_JOBS=4``
with an empty HOME beside the two extra-rule DRC runs. It stopped in the
base's sign-off run, whose drc group could not write its copy of the GDS
(errno 28, no space left on device): build folders of earlier clean
checkouts still filled the machine's disk. They were removed, and a new
clean checkout of 0ea5667 ran ``make -j 2 signoff SIGNOFF_JOBS=6`` with an
empty HOME, alone but for a clean checkout's make equiv-recode-final and
make test-equiv (exit 0 after 10,514 s). Six jobs for each sign-off run, where four
had been used beside the DRC runs, gained time; neither sign-off run ran
beside the other.

Its synthesised, routed and final netlists and DEF files are byte for byte
those of 59317e5's clean build, and its GDS files differ from them only in
the date fields of their BGNLIB and BGNSTR records (one and 394 records in
the base, one and 393 in the final revision). The base's run ended after
65 minutes:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3532 s
   PASS  mutants      2 of 2 items passed, 3914 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=233.18 period_ns=6.45 setup_slack_ns=0.045503 hold_slack_ns=0.011324 ...
   SIGNOFF PASS dingle_tps: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final revision's run ended:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 1350 s
   PASS  rtl          7 of 7 items passed, 4575 s
   PASS  mutants      2 of 2 items passed, 4620 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=247.73 period_ns=6.45 setup_slack_ns=0.023536 hold_slack_ns=0.078339 ...
   SIGNOFF PASS dingle_tps_final: 31 passed; not applicable: rebuilt, levels, faults

make final-equiv and make test-final-equiv then ended:

.. code-block:: text

   equiv: build/final/flow/final.v is equivalent to the RTL
   ok     inverted_output (exit 1)
   ok     missing_netlist (exit 1)
   equiv tests: PASS, 2 of 2 bad inputs failed as expected
   make exit 0 in 10514 s

A clean checkout of 0ea5667 also ran ``make pdn equiv-recode-final`` (exit
0 in 663 s, section 1.3) and ``make test-equiv`` (exit 0 in 802 s, with
the base's flow to its ECO stage): the routed base netlist with
ds_tvalid's output buffer made an inverter is found unequal (exit 1), and a
missing netlist fails.

The release bars of both revisions are the runs of section 4.2 on the
clean build of 59317e5, whose layouts are these: the base's in 5,423 s and
the final revision's in 4,059 s, each SIGNOFF PASS and each alone. They
were not repeated on this build, whose layouts are the same. Release 1.1 is
commit 0ea5667.

4.4 Figures
-----------

The table gives the main sign-off figures of both revisions, which the runs
of sections 4.1 to 4.3 read alike.

=====================================  ===================  ===================
Figure                                 Base                 Final revision
=====================================  ===================  ===================
setup, worst mode and corner           +0.0455 ns           +0.0235 ns
hold, worst mode and corner            +0.0113 ns           +0.0783 ns
recovery, worst                        +2.123 ns            +1.425 ns
removal, worst (fab_rst_n)             +0.114 ns            +0.164 ns
IR drop, VDD / VSS                     0.321% / 0.340%      0.294% / 0.379%
power, typical corner, workload        233.2 mW             247.7 mW
mutants, all / control                 29 of 30 / 20 of 20  28 of 30 / 20 of 20
coverage, lines / branches             100% / 99.84%        100% / 99.85%
utilisation                            59.03%               61.00%
register check                         17,909 of 17,915     18,136 of 18,142
=====================================  ===================  ===================

The register check proves all registers but six in each revision, whose
next states rest on 64 random runs of 20,000 cycles with no difference.

5 Not done
==========

The items below failed, were not run or remain open.

* make final-equiv gave no answer at the wall budget of 1800 s in the
  clean runs of sections 4.1 and 4.2, so make signoff ended with exit 2 on
  59317e5; at 7200 s it is decided (section 4.3). The search itself was
  not read: the notes of the tools record that the budget changes the
  answer, not why.
* What in release 1.0's splitter made the register check mispair its
  registers was not isolated: the small case pairs every declaration style.
* The kit's extra DRC rules ended only in a later session, on the same
  GDS files (Extra DRC rules and stricter antenna deck, section 9): all
  292 rule outputs on both revisions, with the five M2.c1 markers inside
  the two-port SRAM's row decoder as their only markers. Earlier attempts
  reached 235 outputs before a memory guard and a session's end stopped
  them (same record, section 7), and then ended on a full disk (section
  8).
* Mutants: mask[2] of the core labeler's merge survives in both revisions
  and a_we stuck at 1 of line memory 0 in the final revision. No directed
  case can reach either, and their unit proofs with the equivalence script
  (make mutant-proofs) give no answer, while the controls beside them are
  found unequal as they must be. Induction proofs with an open model
  checker (make mutant-open-proofs, from commit 5a7497b) show that neither
  changes an output after a reset, so both stay listed survivors with those
  proofs (Dingle-TPS Testbench, section 6).
