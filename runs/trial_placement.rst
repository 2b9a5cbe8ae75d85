.. ===========================================================================
.. trial_placement.rst : first placements of the full RTL
.. ===========================================================================

=====================
Trial placement
=====================

The full RTL was carried through synthesis, floorplan, scan insertion, power
grid, placement and global route at the slow corner, with 5% OCV and the
specification's uncertainty. Synthesis gives 114,674 cells, 17,713 registers
and 1.779 mm2 of standard cells.

Three causes decided the runs. The SRAM read data arrives 5.25 to 5.6 ns after
the clock, and the first placement put the capture registers far from the
macros' pin edges, so pix_clk missed by about 1.4 ns. Each macro's output
registers are now fenced in a four-row strip beyond its halo. Synthesis at
medium effort left the labelers 0.65 ns short, and runs at high effort since.
Pins in front of a macro congested the edge halo, so the west and east pins
now sit only in front of logic channels.

.. code-block:: text

   place pix_clk setup wns -0.135 ns tns -0.902 ns
   place fab_clk setup wns 2.170 ns tns 0.000 ns
   grt pix_clk setup wns -0.007 ns tns -0.007 ns
   grt fab_clk setup wns 1.982 ns tns 0.000 ns
   [INFO GRT-9038] Overflow: 34 tracks on 34 gcell edges, 0 edges short of tracks.

The overflow line counts edges over the 30% layer adjustment. None is short
of tracks, so global route has no overflow. The figures before and after are
given below.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS pix_clk
     - Placed WNS fab_clk
     - Global-route overflow
   * - SRAM capture registers unfenced
     - about -1.4 ns
     - met
     - not judged
   * - fenced, high-effort synthesis
     - -0.135 ns
     - +2.170 ns
     - none short of tracks

The placed utilisation is 55.5% (cells 2.214 mm2, macros 1.271 mm2, core
6.278 mm2). The last failing paths are in the core labeler. Hold, the fast
corner and the clock trees were not run at this stage.
