.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

====
Runs
====

Each run that decided something is listed below with the stage it reached.
Slacks are at the slow corner (1.08 V, 125 C) with 5% OCV. The records beside
this file give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage
     - WNS pix / fab (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial_placement
     - 3a967dd
     - global route
     - -0.007 / +1.982 (placed -0.135 / +2.170)
     - -0.007
     - not run
     - none short of tracks
     - not run
     - 2,214,000 placed
   * - first_layout
     - 280f2e0
     - GDS, whole sign-off
     - +0.064 / +1.354 routed (sign-off +0.042 over all modes)
     - 0.000
     - +0.018 (sign-off, every mode and corner)
     - 41 edges over the adjustment, none short of tracks
     - 0 router, 0 DRC deck
     - 2,302,552 routed
   * - mutants_tangle
     - edd5655
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - split_rule
     - c33a2b7
     - model
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - constant_chains, pin_access
     - a9d29e8
     - GDS
     - +0.016 / +2.569 after the ECO
     - 0.000
     - +0.098 (flow, fast corner)
     - none short of tracks
     - 0 router
     - 2,326,000 routed (landed netlist)
   * - corrected_base
     - 5fae205
     - GDS, whole sign-off
     - +0.062 / +2.586 after the ECO (sign-off +0.047 over all modes)
     - 0.000
     - +0.027 (sign-off, every mode and corner)
     - none short of tracks
     - 0 router
     - 2,398,169 routed
   * - final_layout (final revision)
     - 01e679f
     - ECO, stopped
     - -0.009 / n/a after three ECO rounds
     - -0.010
     - +0.068 (flow, fast corner)
     - 3,023 edges over the adjustment, none short of tracks
     - 0 router
     - 2,546,000 routed
   * - final_revision (final revision)
     - 0156183, f59c6d9
     - GDS, whole sign-off
     - +0.061 / +2.858 after the ECO (sign-off +0.069 over all modes)
     - 0.000
     - +0.043 (sign-off, every mode and corner)
     - 2,888 edges over the adjustment, none short of tracks
     - 0 router, 0 DRC deck
     - 2,574,323 routed
   * - release_1_1 (base)
     - 7bc77ed
     - GDS, whole sign-off from a clean checkout
     - +0.044 / +2.788 after the ECO (sign-off +0.046 over all modes)
     - 0.000
     - +0.011 (sign-off, every mode and corner)
     - 2,633 edges over the adjustment, none short of tracks
     - 0 router, 0 antenna deck
     - 2,434,889 routed
   * - release_1_1 (final revision)
     - 7bc77ed
     - GDS, whole sign-off from a clean checkout
     - +0.023 / +2.178 after the ECO (sign-off +0.024 over all modes)
     - 0.000
     - +0.078 (sign-off, every mode and corner)
     - 4,006 edges over the adjustment, none short of tracks
     - 0 router, 0 antenna deck
     - 2,558,580 routed
   * - release_1_1 (both revisions)
     - 59317e5
     - GDS, whole sign-off from a clean checkout, layouts equal to 7bc77ed's
     - as 7bc77ed (base sign-off +0.046, final +0.024 over all modes)
     - 0.000
     - base +0.011, final +0.078 (sign-off)
     - as 7bc77ed
     - 0 antenna deck; extra rules 235 of 292 outputs, M2.c1 5 in the SRAM
     - as 7bc77ed
   * - release_1_1 (both revisions, release commit)
     - 0ea5667
     - GDS, whole sign-off from a clean checkout with the final netlist's
       own proof, layouts equal to 59317e5's
     - as 7bc77ed (base sign-off +0.046, final +0.024 over all modes)
     - 0.000
     - base +0.011, final +0.078 (sign-off)
     - as 7bc77ed
     - extra rules ended with exit 1 on a full disk after 7 outputs, 0 markers
     - as 7bc77ed
   * - decks (both revisions)
     - 59317e5
     - kit's extra DRC rules to the end on release 1.1's GDS files
     - as 7bc77ed
     - 0.000
     - as 7bc77ed
     - as 7bc77ed
     - extra rules 292 of 292 outputs, M2.c1 5 in the SRAM row decoder and
       none in the block; antenna deck 0
     - as 7bc77ed
   * - rtl_repairs (both revisions)
     - 7f542e0
     - ECO, stopped on failing ends
     - base -0.043 after a third round (+0.016 after the first), final
       -0.033 (pix_clk)
     - base -0.071, final -0.078
     - base +0.075, final +0.081 (flow, fast corner)
     - not judged
     - 0 router
     - not written
   * - rtl_repairs (base)
     - 8d82408
     - GDS, whole sign-off from a clean checkout with --record, layout
       equal to 29d7f2d's
     - +0.016 / +2.716 after the ECO (sign-off +0.016 over all modes)
     - 0.000
     - +0.040 (sign-off, every mode and corner)
     - 4,949 edges over the adjustment, none short of tracks
     - 0 router, 0 DRC deck
     - 2,402,507 routed
   * - rtl_repairs (final revision)
     - 29d7f2d
     - GDS, whole sign-off from a clean checkout with --record, then the
       final netlist's own proof
     - +0.027 after the ECO (sign-off +0.028 over all modes)
     - 0.000
     - +0.011 (sign-off, every mode and corner)
     - 4,135 edges over the adjustment, none short of tracks
     - 0 router, 0 DRC deck
     - 2,605,934 routed
   * - frame_turnover (final revision)
     - 9f3fa24
     - GDS, whole sign-off from a clean checkout with --record, then the
       final netlist's own proof
     - +0.030 / +2.731 after the ECO (sign-off +0.030 over all modes)
     - 0.000
     - +0.042 (sign-off, every mode and corner)
     - 1,528 edges over the adjustment, none short of tracks
     - 0 router, 0 DRC deck
     - 2,594,686 routed
   * - frame_turnover (base)
     - 9f3fa24
     - GDS, whole sign-off from a clean checkout with --record, layout
       equal to 8d82408's
     - as 8d82408 (sign-off +0.016 over all modes)
     - 0.000
     - +0.040 (sign-off, every mode and corner)
     - as 8d82408
     - 0 router, 0 DRC deck
     - as 8d82408

runs/signoff.csv holds the main figures of the last whole sign-off run of
each revision, one set of rows per configuration name. It
is written by the sign-off command's --record option, and sign-off holds
later runs within 2% of it.
