.. ===========================================================================
.. first_layout.rst : clock trees, routing, ECO and the first sign-off
.. ===========================================================================

============================
First layout and sign-off
============================

1 Clock trees and routing
=========================

The placed block of the trial placement was carried through the clock trees,
global and detailed routing, antenna repair, fill and the GDS merge (commits
6092a4b, 459150e and 6bbb962), with eight threads. After the trees the
constraints are read again with the built clock, and setup and hold are
repaired at the slow and fast corners.

.. code-block:: text

   [INFO CTS-0901]  Latency 1859.0 - 2141.2 ps, skew 282.2 ps, largest slew at a register 93.3 ps
   [INFO CTS-0901]  Latency 1514.8 - 1558.7 ps, skew 43.9 ps, largest slew at a register 80.0 ps
   cts slow setup wns -0.030916503 ns tns -0.090 ns, 4 failing ends
   [INFO RSZ-0032] Inserted 1415 hold buffers.
   [INFO GRT-9010] 41 gcell edges exceed the adjusted capacity by 41 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   route slow setup wns 0.06366748 ns tns 0.000 ns, 0 failing ends
   route fast hold wns 0.018066406 ns tns 0.000 ns, 0 failing ends
   Design area 3570235 um^2 57% utilization.

The first line is pix_clk and the second fab_clk. Repair on the global
routes took the slow corner from -0.135 ns to +0.151 ns, and detailed
routing ended with no violation and no unrouted net. Global route leaves
41 edges over the 30% layer adjustment, none short of tracks.

2 First whole sign-off
======================

The whole sign-off command ran on this layout. It passed 26 groups (bench,
gatesim, coverage, mutants, equiv, crossings, structure, timing corners,
sdc, routing, antenna, grid, power, ir, drc and lvs among them) and failed
four.

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 605 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_distance.u_band_ram_4.u_macro/A_BM[9] 0.74 ns (at most 0.5952)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   FAIL  slack        41 of 42 items passed, 673 s
           fail hold/shift/fast_1p32V_m40C: -0.009378 ns (at least 0), scan_en to u_distance.g_row[3].band_row[7][7]$_DFFE_PP_/SCE; 1 of 53872 endpoints miss
   FAIL  rtl          5 of 6 items passed, 2910 s
           fail registers: 1059 of 15049 registers' next states differ from the RTL: u_splitter.allocated[10], ...
   ERROR record       0 of 1 items passed, 0 s
   figures: setup_slack_ns=0.042115 hold_slack_ns=-0.009378 cell_area_um2=2.2991e+06 power_mw=231.31

The slew was on a constant. A tie cell's output reached the macro's bit-mask
pin through eleven buffers and inverters, the last an inv_1 on a long wire.
Timing-driven placement had buffered the shared tie nets of synthesis into
such chains, about 3,000 cells in all, and the flow's timer, seeing a
constant, never checked their slew. The scan enable is held constant by
the functional constraints, so port buffering left it out, and the flow
never repaired its shift-mode hold.

The register check fails on naming alone. Its RTL reader numbers the bits of
the splitter's label sets, declared [63:1], and of its tables, declared
[1:63], from 0, while the netlist keeps the declared index. A small module
with a [3:1] register read the same way gave reg [2:0]. Every differing
register is in u_splitter. The equivalence proof of the final netlist
against the RTL (make equiv) passes, and so does gatesim, so the item is
listed as a tool fault. The record had no row yet.

3 Fix at the cause, tried
=========================

Placement was changed to give every constant pin its own tie cell before the
first global placement and then to merge the tie cells of each 20 um square,
up to 8 loads each. That removed the chains (2 left of 2,997) at the same
area, but detailed routing then ended with 23 Metal3 spacing markers between
neighbouring pass-through pins on the south edge, which the landed
placement routes clean. Leaving scan_en free in the flow's constraints
added about 47,000 um2 of repair and 58% utilisation. Both changes were
dropped from this layout, and the chains and the pin access are listed as
open items. The placement change is kept as runs/tie_cell_trial.patch
against commit 0537bd4.

4 ECO
=====

The ECO stage on the routed database (commit 280f2e0) now gives each of the
474 macro inputs behind a constant chain a tie cell of its own, placed at
the chain's last cell, and puts a buf_4 between the scan_en port and its
three loads. Only the changed nets are rerouted.

.. code-block:: text

   eco macro pins behind a constant chain: 474
   eco scan_en port loads: 3
   eco nets rerouted: 654
   eco router violations: 0
   eco antenna violations: 0
   eco slow setup wns 0.063578613 ns tns 0.000 ns, 0 failing ends
   eco fast hold wns 0.018080810000000003 ns tns 0.000 ns, 0 failing ends
   Design area 3573690 um^2 57% utilization.

The table gives the figures before and after the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the ECO
   * - Slow setup WNS
     - +0.064 ns
     - +0.064 ns
   * - Fast hold WNS
     - +0.018 ns
     - +0.018 ns
   * - Router violations
     - 0
     - 0
   * - Design area
     - 3,570,235 um2
     - 3,573,690 um2

5 Second whole sign-off
=======================

The whole sign-off command ran again on the layout after the ECO, with the
chip grid's feed points for the IR-drop analysis, and wrote the figures of
runs/signoff.csv. It ends open on the register check alone, whose row in
the pending list gives the tool fault.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 527 s
   PASS  slack        42 of 42 items passed, 538 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  mutants      2 of 2 items passed, 2435 s
   PASS  ir           2 of 2 items passed, 2464 s
   PASS  lvs          12 of 12 items passed, 2271 s
   PASS  drc          3 of 3 items passed, 2753 s
   OPEN  rtl          5 of 6 items passed, 2665 s
   figures: cell_area_um2=2.3026e+06 wire_length_um=1.0493e+07 power_mw=231.31 setup_slack_ns=0.042121 hold_slack_ns=0.018281
   SIGNOFF OPEN dingle_tps (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, faults, record

The table gives the sign-off figures of the two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Worst setup slack, all modes and corners
     - +0.042 ns
     - +0.042 ns
   * - Worst hold slack, all modes and corners
     - -0.009 ns (shift, fast)
     - +0.018 ns
   * - Slew and port buffers
     - 3 items fail
     - pass
   * - Static IR drop, VDD and VSS
     - 0.217% and 0.238%, fed over every pin
     - 0.221% and 0.240%, fed at the 630 and 620 crossings
   * - Power, workload at the typical corner
     - 231.3 mW
     - 231.3 mW
   * - Lines and branches covered
     - passed
     - 99.87% and 99.50%
   * - Mutants caught
     - passed
     - 26 of 30, 20 of 20 in control
   * - Verdict
     - FAIL
     - OPEN (register check, tool fault)

The routed-layout checks of the project gave 56.92% utilisation after the
ECO, all 289 pass-through bits through exactly two fab_clk flops with their
north and south pins aligned, and no TopMetal2 shape in the block. On a
small test layout, the kit's form of the TopMetal2 rule TM2.bR found no
error for two 6 um lines 3 um apart over 60 um, so the project's check
measures it without shielding. The scan shift simulation passed on all
eight chains of the final netlist (2,719 shift cycles in 17 s), and the
equivalence proof of the final netlist against the RTL passed in about
3 minutes. The kit's extra DRC rules were left out of both runs, as the
configuration states, and the stricter antenna deck of the kit notes was
not run.

6 make signoff from a clean checkout
====================================

``make signoff`` ran on a clean clone at commit 030cffa, with an empty HOME,
after CI had built the block there. The flow rebuilt the same final DEF
(sha256 8e676bd8... in both builds), every own check passed, and the whole
sign-off command ended as below in 52 minutes, now with coverage of 100% of
lines and 99.83% of branches and the record check passing.

.. code-block:: text

   scan-sim: PASS
   equiv: build/flow/final.v is equivalent to the RTL
   layout tests passed: 30 of 30 as expected in 9 s
   power_sources tests: all passed
   PASS  coverage     4 of 4 items passed, 310 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN dingle_tps (not signed off): 28 passed; open: rtl; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in such a clone and reads N/A.
