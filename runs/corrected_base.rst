.. ===========================================================================
.. corrected_base.rst : layout and sign-off of the corrected base
.. ===========================================================================

==========================
Corrected base and closure
==========================

1 Layout
========

The base revision with provisional labels (commit 714aaea) was laid out
with the tie-cell placement and the Metal2 pass-through pins of
Constant chains and Pass-through pins, at eight threads. Synthesis
gives 120,640 cells against 114,624 before, 0.067 mm2 more. The worst
placed path was in the distance unit, not in the labelers: choosing among
the labels above by whether their sources are set took the mapping through
the word's merges off the assignment stage's distance path, which global
route had shown at -0.229 ns before.

2 ECO stage
===========

Three faults of the ECO stage showed on this layout, each fixed in
flow/eco.tcl.

* Its extraction took the platform's estimate of 2 ohm a via cut, stored in
  the database, where the technology LEF gives the kit's values. The routed
  base of run first_layout read 22 ps of setup better than sign-off that
  way. The cut resistances are now set from the technology LEF first.
* Once a repair was due, the tree stage's hold margin of 100 ps was applied
  here too, and 3,092 hold buffers went in for 168 ends that already held,
  which cost setup. Hold is now repaired to the ECO's own 10 ps.
* Rerouting a round's changes left the pixel reset's recovery at one
  register 5 ps short, at the end of a chain of 28 buffers. The stage now
  repeats a round while a margin is missed, three rounds at most, and the
  second round closed it.

Sign-off then found one setup miss that the flow did not see.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.041539 ns (at least 0),
        u_splitter.merge_pending[6]$_DFFE_PP0P_/Q to u_splitter.ram_address[1]$_DFFE_PP_/D
   note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
      2   91.5290    0.9018    0.8431    7.5562 v remap108935/Y (sg13g2_a22oi_1)

The kit's extraction rules are nominal, and sign-off times the slow corner
with 12% more capacitance. A weak gate on a long wire (91.5 fF on an
a22oi_1, 0.84 ns) loses most there. The flow's extraction cannot scale the
capacitance, so the ECO stage now repairs setup to a 60 ps margin.

The table gives the figures of each step, at the slow corner for setup and
the fast corner for hold, from the flow and from sign-off.

============================  ============  ============  ============
Step                          Flow setup    Sign-off      Hold (flow)
============================  ============  ============  ============
first_layout (280f2e0)        +0.064 ns     +0.042 ns     +0.018 ns
LEF vias, hold to 10 ps       -0.005 ns     not run       +0.071 ns
two rounds, 10 ps margin      +0.028 ns     -0.042 ns     +0.071 ns
two rounds, 60 ps margin      +0.062 ns     +0.047 ns     +0.071 ns
============================  ============  ============  ============

Sign-off read +0.027 ns of hold on the last layout. Utilisation stayed at
58.44% (cells 2.398 mm2), against 56.92% of run first_layout, because the
new logic, 3,688 tie cells and more hold buffers after the tree add up to
0.096 mm2.

3 Sign-off
==========

make signoff ran from a clean checkout of commit de68200, which differs from
5fae205 only in runs/signoff.csv and signoff/pending. The flow, the own
checks (scan shift through all eight chains, reset X check, floorplan,
utilisation, pass-through, tie and feed-point checks, equivalence proof) and
the whole sign-off command took 67 minutes on eight threads beside other
runs.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  rtl          5 of 6 items passed
         fail registers: 1058 of 15259 registers' next states differ from the RTL:
              u_splitter.allocated[10], u_splitter.allocated[11], ...
   PASS  record       16 of 16 items passed
   figures: setup_slack_ns=0.047237 hold_slack_ns=0.027358 power_mw=231.34
   SIGNOFF OPEN dingle_tps (not signed off): 29 passed; open: rtl

The static drop is 0.251% on VDD and 0.268% on VSS at the chip grid's feed
points, mutants are caught at 28 of 30 and 19 of 20 in control, and
coverage is 100% of lines and 99.84% of branches. The register check is the
sign-off command's known fault with registers declared from bit 1, and it
stays in signoff/pending with the equivalence proof standing in. The kit's
DRC ran without its extra rules, as configured.

4 Not done
==========

The pixel reset still reaches its registers through chains of buffers that
repair built, up to 28 deep. A buffer tree built for the reset would give
the recovery check more room. The flow's own timing does not see the slow
corner's scaled capacitance, so its slack stays an estimate of sign-off's.
