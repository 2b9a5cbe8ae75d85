.. ===========================================================================
.. mutants_tangle.rst : mutant runs that added the tangle case
.. ===========================================================================

===============================
Mutants and the tangle case
===============================

The first mutant run on the integrated RTL (commit 9d0b889, default draw)
caught 25 of 30 mutants over all modules, below the bar of 85%, and 18 of 20
in control logic. Four of the five survivors sat in the labelers' merge
stage and root map:

.. code-block:: text

   survivor 0  tps_labeler_merge.sv:63   run_of_lane[14] stuck at 1
   survivor 20 tps_labeler_merge.sv:134  core mask[2] stuck at 1
   survivor 28 tps_labeler.sv:799        root of label 51, bit 1 inverted
   survivor 29 tps_labeler_merge.sv:191  same[24] stuck at 1
   survivor 17 tps_reset_sync.sv:23      test_mode stuck at 1 in the bypass

The hand-drawn cases retire no label above 13, and rarely put two core runs
one pixel apart in one word. A generated case, tangle, was added to the
rowend run: dense random boxes at depths 0 to 4, sixty posts joined in pairs
(once retiring even labels, once odd labels up to 59), and pairs of
overlapping squares whose waist leaves a one-pixel gap between cores.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control logic
   * - before
     - 9d0b889
     - 25 of 30 (83.3%)
     - 18 of 20
   * - tangle with 60 posts, even labels only
     - f126080
     - 25 of 30 (83.3%)
     - 18 of 20
   * - tangle with odd labels and core waists
     - edd5655
     - 26 of 30 (86.7%)
     - passed

The check passes. Four survivors remain and are listed as weaknesses of the
bench: survivors 0, 20 and 29 need two core runs one pixel apart in
particular lanes of one word with different roots, and survivor 17 changes
only the cycle in which the pixel domain leaves reset, which no port shows
while the register copy holds the input off.
