.. ===========================================================================
.. integration.rst : hand-off views and their use in a chip
.. ===========================================================================

==============================
Dingle-TPS Integration Guide
==============================

1 Design
========

``dingle_tps`` is one flat hard block in IHP SG13G2. The die is 3,096 um by
2,064 um with its origin at the lower left corner, and it holds 15 SRAM
macros. Signals are routed on Metal2 to Metal5, and the supply enters on
TopMetal1 straps. TopMetal2 is left to the chip. The block runs a pixel
clock and a fabric clock, asynchronous to each other, in two modes, func for
operation and shift for scan.

Each revision of the block is handed over as the views listed below. Sizes
are those of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 26 46 10

   * - File
     - Content
     - Size
   * - ``dingle_tps.gds``
     - layout, the routed block merged with the kit's cell and SRAM layouts
     - 186 MB
   * - ``dingle_tps.lef``
     - abstract: outline, signal pins on their layers, TopMetal1 supply
       pins, obstructions over the whole die on Metal1 to Metal5
     - 392 kB
   * - ``dingle_tps.v``
     - final netlist with the scan chains, as routed
     - 25 MB
   * - ``dingle_tps_slow.lib``, ``dingle_tps_fast.lib``
     - timing models of the func mode at 1.08 V, 125 C and 1.32 V, -40 C
     - 2.9 MB each
   * - ``dingle_tps_slow.spef``, ``dingle_tps_fast.spef``
     - parasitics of the routed block, with the capacitance of each corner
     - 176 MB each
   * - ``dingle_tps_func.sdc``, ``dingle_tps_shift.sdc``
     - constraints of each mode for both corners, every value and port
       written out
     - 64 kB each
   * - ``dingle_tps_func_slow.sdc``, ``dingle_tps_func_fast.sdc``,
       ``dingle_tps_shift_slow.sdc``, ``dingle_tps_shift_fast.sdc``
     - constraints of each mode for one corner alone
     - 64 kB each

2 Pins
======

2.1 Edges and order
-------------------

Every port has one pin, 0.2 um wide and 0.72 um deep, at the die edge. The
table below gives the ports of each edge in their order, with the centres of
the first and last pin in um from the die's lower left corner (y on the west
and east edges, x on the south and north edges). Bus bits run in increasing
index along the edge, from south to north or from west to east.

.. list-table::
   :header-rows: 1
   :widths: 8 10 56 26

   * - Edge
     - Layer
     - Ports in order
     - Span (um)
   * - west
     - Metal3
     - pix_clk, pix_rst_n, hs_tdata[0] to [127], hs_tlast, hs_tready,
       hs_tuser, hs_tvalid
     - 13.86 to 1,816.92
   * - east
     - Metal3
     - ls_tdata[0] to [63], ls_tlast, ls_tready, ls_tuser, ls_tvalid
     - 234.36 to 848.40
   * - east
     - Metal3
     - ds_tdata[0] to [63], ds_tlast, ds_tready, ds_tvalid
     - 1,293.60 to 1,898.40
   * - south
     - Metal2
     - fab_clk, fab_rst_n, ahb_haddr, ahb_hrdata, ahb_hready, ahb_hreadyout,
       ahb_hresp, ahb_hsel, ahb_hsize, ahb_htrans, ahb_hwdata, ahb_hwrite
     - 40.80 to 215.04
   * - south
     - Metal2
     - test_mode, scan_en, scan_in[0] to [7], scan_out[0] to [7]
     - 441.12 to 475.20
   * - south
     - Metal2
     - pt_out_data[0] to [255], pt_out_be[0] to [31], pt_out_valid
     - 824.64 to 1,101.12
   * - north
     - Metal2
     - pt_in_data[0] to [255], pt_in_be[0] to [31], pt_in_valid
     - 824.64 to 1,101.12

The spans and layers are those of the routed block of run corrected_base
(flow at commit 5fae205). West and east pins sit only in front of logic
channels, so the height bus leaves three gaps in front of the line buffer's
macros, of 222.18 um after hs_tdata[18] and of 441.84 um after hs_tdata[55]
and hs_tdata[93]. Ports, directions and clocks are defined in the
Dingle-TPS Interface, section 1.

2.2 Pass-through bus
--------------------

The frame-buffer bus crosses the block from north to south. Pin k of the
bus on the north edge lies at the same x as pin k on the south edge, so the
chip can route the bus as a straight column through the block. The 289 pins
of each edge are on Metal2 at a pitch of 0.96 um, from x = 824.64 um to
x = 1,101.12 um, in the order pt_in_data[0] to [255], pt_in_be[0] to [31]
and pt_in_valid from west to east, and likewise for pt_out. The pins sit on
every other Metal2 track, so a via to Metal3 can land on each of them
without a spacing conflict between neighbours (Dingle-TPS Specification,
section 8). Inside the block each bit passes exactly two fab_clk registers,
so pt_out equals pt_in two cycles later.

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are given below with their periods in each mode and the
insertion delay of their trees, from the pin to the registers, as the timing
models give it for a rising edge at the smallest input slew. The insertion
delays include the block's 5% on-chip variation, and they are read from the
views of run corrected_base (flow at commit 5fae205).

.. list-table::
   :header-rows: 1

   * - Clock
     - func period
     - shift period
     - Insertion, slow (ns)
     - Insertion, fast (ns)
   * - pix_clk
     - 6.45 ns (155 MHz)
     - 40 ns
     - 1.804 to 2.150
     - 0.883 to 1.069
   * - fab_clk
     - 10.0 ns (100 MHz)
     - 40 ns
     - 1.545 to 1.633
     - 0.702 to 0.760

In func, test_mode and scan_en must be held low. Only two transfers cross
between the clocks, both by request and acknowledge through two-stage
synchronisers (Dingle-TPS Specification, section 6).

3.2 Resets
----------

Both resets are active low and asserted asynchronously. Their release and
minimum length are given below, as the Dingle-TPS Interface, section 7,
states them.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Release
     - Minimum length
   * - pix_rst_n
     - at any time; a two-stage synchroniser releases the pixel logic on
       the second rising edge of pix_clk
     - 4 pix_clk cycles and 3 fab_clk cycles
   * - fab_rst_n
     - in step with fab_clk, within the input budget of 4.5 ns; the fabric
       logic leaves reset on the first rising edge after the release
     - 4 fab_clk cycles; pix_clk need not run

In shift mode test_mode bypasses the pixel reset synchroniser, and both
resets are timed inputs with the 8 ns budget of the scan ports.

Inside the block the synchronised pixel reset reaches its registers through
a balanced tree, four buffer levels below the reset mux: 1,474 registers in
the base revision and 1,512 in the final revision.

3.3 Port budgets
----------------

Port delays count from the clock pin of one register of the block, the one
whose clock arrival is nearest the mean of its clock's registers. Each SDC
names that register with -reference_pin, so a budget counts from the clock
as it arrives inside the block, not from the clock pin. The func mode's
budgets are given below. Every minimum delay is 0.0 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input (ns)
     - Output (ns)
   * - height stream
     - pix_clk
     - 2.6
     - 2.6
   * - label and descriptor streams
     - pix_clk
     - 3.2
     - 3.2
   * - scan chains 0 to 6, scan_en
     - pix_clk
     - 1.0
     - 1.0
   * - AHB-Lite slave and fab_rst_n
     - fab_clk
     - 4.5
     - 5.0
   * - pass-through bus
     - fab_clk
     - 5.5
     - 5.0
   * - scan chain 7
     - fab_clk
     - 1.0
     - 1.0

pix_rst_n is bounded by one pix_clk period to the first synchroniser stage,
and its hold is not checked. In shift mode every port has 8.0 ns on its own
clock, and scan_en on both. Each port is driven by an sg13g2_buf_4 and
loaded with 10 fF.

4 Supply
========

The block's supply pins are TopMetal1 straps 4 um wide, which run the full
height of the core from y = 11.12 um to y = 2,052.76 um. The 31 VSS straps
are centred at x = 30.08 + 100.8 k um and the 30 VDD straps at
x = 80.48 + 100.8 k um. The static IR-drop figure of the block assumes that
the chip feeds these straps through the TopMetal2 grid given below
(Dingle-TPS Specification, section 8.1).

.. list-table::
   :header-rows: 1

   * - Parameter
     - Assumed chip grid
   * - Layer and direction
     - TopMetal2, east to west
   * - Width
     - 10 um
   * - Pitch of one net
     - 100.8 um
   * - VDD strap centres
     - y = 24.0 + 100.8 k um, 21 straps
   * - VSS strap centres
     - y = 74.4 + 100.8 k um, 20 straps
   * - Space between straps
     - 40.4 um

Each crossing of a TopMetal2 strap with a TopMetal1 strap of the same net is
a feed point, 630 on VDD and 620 on VSS, and each is held at the ideal
supply. The worst static drop must stay within 3% of 1.20 V (36 mV). At the
sign-off power on the workload it is 0.251% on VDD and 0.268% on VSS (run
corrected_base, commit de68200). The drop in the chip grid, its pads and bumps
comes on top. The straps cover 19.8% of the block, so the chip's TopMetal2
fill must make up the 25% density minimum.

5 Scan
======

Every register of the block is on one of eight scan chains, stitched by
placement. Chain k shifts from scan_in[k] to scan_out[k]. No chain crosses a
clock domain, and none ends on the first stage of a synchroniser. The chains
of both revisions are listed below, with their lengths counted in the chain
list of each routed layout (base: run rtl_repairs, commit 8d82408; final:
run frame_turnover, commit 9f3fa24).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers each, base
     - Registers each, final
   * - 0 to 6
     - pix_clk
     - 2,432 (chains 1, 3 and 5: 2,433)
     - 2,467 (chains 1 and 5: 2,466)
   * - 7
     - fab_clk
     - 920
     - 959

The chains hold 17,947 registers in the base revision and 18,226 in the
final one. Shift runs with test_mode high and scan_en high at the shift
period of 40 ns, so a full load of the longest chain takes 2,433 cycles
(97 us) in the base and 2,467 cycles (99 us) in the final revision. The scan
shift simulation of each routed netlist passes on all eight chains, and
with test_mode high each reset pulse sets every register of its reset to
its reset value.

6 Revisions
===========

The base revision is the routed block of run rtl_repairs, laid out by the
flow from a clean checkout of commit 8d82408, whose layout commit 29d7f2d
rebuilds byte for byte. It is built to GDS by ``make gds``
into build/flow, and its views by ``make views`` into build/views, which
takes about eight minutes on two threads.

The final revision adds the height-step barrier of the Dingle-TPS
Specification, section 9. It is built by ``make final-gds`` as an ECO on the
base layout, from a patch to the base sources (eco/final.patch) and on the
outline, pins, macros and power grid read from the base's database, into
build/final/flow. It keeps the outline, the pins and every macro's place
and orientation, at 61.57% utilisation against the specification's 62%
(run frame_turnover, commit 9f3fa24). Its views are written by ``make final-views`` into
build/views_final, with the same names and checks as the base's. The base
already reserves what the final revision needs: the registers SPARE0 and
SPARE1 (now BARRIER and STEP), the descriptor's barrier count and the line
buffer's spare words and port accesses. With the barrier disabled, the
final revision gives the base's label and descriptor streams bit for bit on
the sustained workload and on the rowend run (make final-compare).

``make signoff`` builds both revisions and their views from a clean
checkout and runs the sign-off command on each; ``make -j 2 signoff`` runs
the two side by side once the base's grid is built.

7 Views
=======

7.1 Build
---------

Each view comes from the routed layout and the committed constraints, in
sessions of the layout tool, except the extraction, which runs in OpenROAD
as the sign-off command's does. The layout tool's own extraction gave 2.2%
more wire capacitance on the final revision, and its worst setup path at the
slow corner read 60 ps below sign-off's.

* The abstract is written with every used layer blocked over the die. Its
  TopMetal1 obstruction is dropped, since that layer holds only the supply
  straps, which are pins.
* The parasitics are extracted once from the routed DEF with the kit's
  extraction rules, which are nominal, and with the cut resistances of the
  technology LEF. Each corner's SPEF is that extraction with each ground
  and coupling capacitance, and each net's total, multiplied by the factor
  of its corner in the table below. Resistance is left as extracted, and the
  header keeps ``*C_UNIT 1 PF``. A comment line below the header names the
  factor.
* Each mode has two kinds of SDC. The file of the mode
  (``dingle_tps_func.sdc``) is the project's SDC run on the routed block with
  both corners' parasitics, and the file of a mode and corner
  (``dingle_tps_func_slow.sdc``) is the same run with that corner alone, as
  sign-off times each corner. Each is written out command by command, names
  the reference register of each clock and sources no file.
* Each timing model is written in a session of its own corner, from the func
  SDC of that corner without its set_driving_cell command, because a driver
  on the clock ports would be counted into every arc.
* The timing models and every timing session of the views read the Liberty
  files that sign-off reads, which are the platform's where the platform has
  them and the kit's otherwise. The kit's standard-cell files (revision
  0.1.4) read about 150 ps slower than the platform's (0.1.3) on the final
  revision's worst setup path at the slow corner.

The table gives each corner's factor, which the sign-off command applies to
the kit's rules.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Capacitance factor
     - Resistance
   * - slow
     - 1.08 V, 125 C
     - 1.12
     - as extracted
   * - fast
     - 1.32 V, -40 C (SRAM -55 C)
     - 0.88
     - as extracted

The factors and the scaling are kept in flow/corner_rc.tcl, which the flow's
own timing sessions can source too. Its procedure read_corner_parasitics
writes the last extraction, scales it for each corner with
scripts/scale_spef.py and reads each file for its own corner.

7.2 Checks
----------

``make views`` checks each view against the routed DEF after writing it, and
``make views-test`` runs the same checks on the real views and on 23 bad
ones, damaged copies, swapped files or missing files, each of which must
fail. tests/views/run.sh tests the SPEF scaling itself on a small file, with
seven bad inputs and eight badly scaled files. The checks are given below
with their results on the base revision. The final revision's views (make
final-views) pass the same checks, with 173,405 nets in each SPEF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - lef
     - the outline equals the die (3,096 x 2,064 um), the 955 pins equal the
       DEF's in name, direction, layer and shape, each written once, the two
       supply pins are on TopMetal1 alone, and the obstructions cover the
       die on Metal1 to Metal5 and no other layer
   * - netlist
     - the copy equals the flow's final netlist, and its 953 ports are the
       DEF's signal pins
   * - sdc
     - each file holds only constraint commands, with no variable, no
       substituted command other than a query, and no port that the
       netlist lacks
   * - sdc slack
     - the final netlist with the views' SPEF gives, per corner, check and
       path group, the same worst slack under each stand-alone SDC as under
       the project's, within 1 ps, both for the file of the mode (both
       corners in one session, 14 slacks) and for the file of each mode and
       corner (that corner alone, 7 slacks)
   * - liberty
     - each model has every port once with its direction, both clocks with
       a period check, setup and hold arcs of its own clock on every timed
       input and clock-to-output arcs on every timed output
   * - liberty untimed
     - the 42 ports without arcs are the two that func holds by case
       analysis (test_mode, scan_en), the two constant outputs (ahb_hreadyout,
       ahb_hresp) and the 38 unread inputs (ahb_htrans[0], ahb_hwdata[31:27]
       and bits 15 to 12 of each hs_tdata lane)
   * - spef
     - each file names the design and holds its 152,207 nets, and every
       capacitance in it equals the nominal extraction's times the factor
       of its corner within 10 ppm, every other line being equal (4,377,789
       capacitances a file)
   * - signoff slack
     - (``make views-signoff``, after a sign-off run of the same layout)
       each mode's worst setup and hold slack at each corner, timed as in
       section 7.4, is within 5 ps of sign-off's, and none is negative
       where sign-off's is not

A stand-alone SDC whose frame-buffer output and AHB input hold budgets were
moved by 5 ps failed the slack check on both revisions, on the fab_clk hold
slack at both corners (+0.3474 ns against +0.3524 ns at the slow corner of
the base). The check compares only the worst slack of each path group, so
the change is seen only where it touches the worst path, which at the slow
corner is a frame-buffer output in the base and an AHB input in the final
revision. A SPEF of nominal capacitance in
place of the slow corner's, and the slow corner's file in place of the fast
one's, failed the spef check, and a sign-off report moved by 6 ps at one
mode and corner failed the signoff slack check.

7.3 Caveats
-----------

The models carry the block's 5% on-chip variation, so a chip that derates
every cell counts it twice on the block's arcs, which is pessimistic. The
model writer leaves out path exceptions given with -to, which here are the
bounds and hold exceptions between the two clocks, so a model may be
tighter than the block.

The corner factors hold for the kit's extraction rules of this release. A
reader that times the SPEF files with other Liberty files than those of
section 7.1, such as the kit's revision 0.1.4, will read other slacks than
sign-off's.

The file of a mode picks one reference register for both corners, and the
project's SDC picks one for each corner alone. Timed at one corner alone,
the file of the mode read within 3.3 ps of the project's SDC on release
1.0's layouts (fab_clk setup at the fast corner of the final revision),
where the earlier views, with nominal parasitics and the kit's Liberty, had
differed by 51 ps. A session that times one corner should read the file of
that mode and corner, which the sdc slack check holds within 1 ps.

7.4 Slack of the views
----------------------

Each mode was timed at each corner in a session of its own, as sign-off
times it, from the final netlist, the corner's SPEF and the SDC of the mode
and corner. The first table gives the worst slack over every path group of
release 1.1's views against sign-off's (make views-signoff), from the clean
build of commit 7bc77ed and its sign-off runs (run release_1_1). Every view
reads within 1.8 ps of sign-off, and none reads negative. The views of the
delivered layouts (base: run rtl_repairs; final: run frame_turnover) pass
their own checks (make views and make final-views, in make signoff). Make
views-signoff finds each mode's worst setup and hold slack at each corner
within 1.2 ps of the base's sign-off run (+0.0159 against +0.0157 ns of func
setup at the slow corner) and within 3.6 ps of the final revision's (+0.0299
against +0.0303 ns, and shift setup at the slow corner +17.7670 against
+17.7706 ns).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Base, views (ns)
     - Base, sign-off (ns)
     - Final, views (ns)
     - Final, sign-off (ns)
   * - func
     - slow
     - setup
     - +0.0437
     - +0.0455
     - +0.0226
     - +0.0235
   * - func
     - slow
     - hold
     - +0.0636
     - +0.0624
     - +0.2004
     - +0.2004
   * - func
     - fast
     - setup
     - +1.9970
     - +1.9971
     - +1.8628
     - +1.8629
   * - func
     - fast
     - hold
     - +0.0113
     - +0.0113
     - +0.0784
     - +0.0783
   * - shift
     - slow
     - setup
     - +17.9729
     - +17.9736
     - +17.5998
     - +17.5993
   * - shift
     - slow
     - hold
     - +0.0636
     - +0.0624
     - +0.2004
     - +0.2004
   * - shift
     - fast
     - setup
     - +26.6552
     - +26.6551
     - +26.5749
     - +26.5742
   * - shift
     - fast
     - hold
     - +0.0113
     - +0.0113
     - +0.0784
     - +0.0783

The table below gives the same comparison for release 1.0's views, built
when the views first carried each corner's parasitics, from release 1.0's
layouts (base: run corrected_base, commit 5fae205; final: run
final_revision, commit 0156183
with the reroute stage of commit f59c6d9). Sign-off's figures of the final
revision come from its whole run on the layout before the reroute stage,
in which one net (net42174) lacked part of its parasitics. Those of the base
are the worst over every mode and corner in the record of runs, since its
per-corner figures were not kept.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Base, views (ns)
     - Final, views (ns)
     - Final, sign-off (ns)
     - Final, difference (ps)
   * - func
     - slow
     - setup
     - +0.0479
     - +0.0685
     - +0.0693
     - -0.8
   * - func
     - slow
     - hold
     - +0.1998
     - +0.2432
     - +0.2473
     - -4.1
   * - func
     - fast
     - setup
     - +1.8821
     - +1.9652
     - +1.9651
     - +0.1
   * - func
     - fast
     - hold
     - +0.0597
     - +0.0647
     - +0.0648
     - -0.1
   * - shift
     - slow
     - setup
     - +21.1508
     - +20.1726
     - +20.1720
     - +0.6
   * - shift
     - slow
     - hold
     - +0.1998
     - +0.1700
     - +0.1700
     - -0.1
   * - shift
     - fast
     - setup
     - +27.8054
     - +27.4653
     - +27.4657
     - -0.4
   * - shift
     - fast
     - hold
     - +0.0274
     - +0.0435
     - +0.0434
     - +0.1

The largest difference, 4.1 ps of func hold at the slow corner, comes from
the layout tool's timer, which gives a smaller slew at the output of one
a22oi gate on the path into line memory 4. OpenROAD's timer, in the same
sessions, reads all eight worst slacks of the final revision within 0.12 ps
of sign-off, func hold at the slow corner at +0.2473 ns. Over every mode and corner, the
base's views read +0.0479 ns of setup and +0.0274 ns of hold, against
sign-off's +0.0472 ns and +0.0274 ns. With the
nominal parasitics of the earlier views, shift hold at the fast corner read
-0.013 ns on the base and -0.022 ns on the final revision.

8 Measured limits
=================

The limits that remain are given below for each revision. The sign-off
figures of both layouts (slack, IR drop and power) are given once, in the
Status table of the Dingle-TPS README.

.. list-table::
   :header-rows: 1
   :widths: 30 26 26 18

   * - Limit
     - Base revision
     - Final revision
     - Source
   * - Split rule, foreground pixels assigned away from the nearest core
       in the band
     - 0.432% (2,626 of 608,003 on the workload case), none of them at
       label 0
     - the same rule; the barrier, when enabled, removes barrier pixels
       from the cores ahead of it
     - model, c33a2b7
   * - Barrier count in a descriptor
     - always 0
     - saturates at 255
     - Dingle-TPS Interface

The split rule is given in the Dingle-TPS Specification, sections 2.4 and
2.7. Non-core pixels above a parcel's core take a provisional label, which
later joins a core through a split merge record or closes as a region
without a core, so no foreground pixel keeps label 0 on the workload case.
A chip that reads the label stream must follow the split merge records to
find the core of such a pixel (Dingle-TPS Interface, section 3). Section 2.7
of the specification explains where the remaining difference comes from,
and why a look-down over the following rows does not fit in the macros.
