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
   * - mutants_tangle
     - edd5655
     - bench, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
