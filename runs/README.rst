Runs
====

Each row is one run of the flow at full size. Timing is at the slow corner
after placement, with ideal clocks, 30 ps of setup uncertainty and the 5 %
derates (10 % on the SRAMs, whose views are typical only), so every slack
here is an estimate. Hold is with ideal clocks, before any hold repair.
Routing is not part of the flow yet, so overflow is the global placer's final
density overflow, except for run 8, where it is the share of the die that
the global router found over capacity. No DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 1
     - skeleton, all units but APB stand-ins
     - detailed placement
     - -153.5
     - -21,211
     - 24.0
     - 0.099
     - not run
     - 52,955
     - 7,917 + macros
     - `scan_stitching.rst <scan_stitching.rst>`_
   * - 2
     - all but two units
     - global placement
     - not timed
     -
     -
     - 0.100
     - not run
     - 150,161
     - 20,840 + macros
     - `placement_keepouts.rst <placement_keepouts.rst>`_
   * - 3
     - whole RTL
     - synthesis
     - -193 (estimate)
     -
     -
     -
     -
     - 146,296
     - 20,297 + macros
     - `first_full_synthesis.rst <first_full_synthesis.rst>`_
   * - 4
     - whole RTL
     - detailed placement, no setup repair
     - -290.1
     - -30,540
     - -5.2
     - 0.099
     - not run
     - 147,474
     - 25,117 + macros
     - `placed_timing.rst <placed_timing.rst>`_
   * - 5
     - whole RTL
     - detailed placement with setup repair
     - 12.4
     - 0
     - -5.2
     - 0.099
     - not run
     - 189,291 placed
     - 26,346 + macros
     - `placed_timing.rst <placed_timing.rst>`_
   * - 6
     - whole RTL, later revision
     - detailed placement with setup repair, equivalence
     - -5.5
     - -7.6
     - -5.6
     - 0.100
     - not run
     - 133,868
     - 23,251 + macros (placed)
     - `equivalence.rst <equivalence.rst>`_
   * - 7
     - as run 6
     - detailed placement with setup repair, equivalence, denser power grid
     - 7.0
     - 0
     - -4.0
     - 0.099
     - not run
     - 133,868
     - 23,886 + macros (placed)
     - `power_grid_pitch.rst <power_grid_pitch.rst>`_
   * - 8
     - as run 6
     - global route probe on run 7 (scratch)
     - 7.0
     - 0
     - -4.0
     - 59 % of the die over
     - not run
     - 133,868
     - as run 7
     - `congestion_probe.rst <congestion_probe.rst>`_
   * - 9
     - committed RTL, clean build of the CI flow
     - detailed placement with setup repair, equivalence, floorplan check
     - 17.5
     - 0
     - -7.0
     - 0.099
     - not run
     - 132,215
     - 22,738 + macros (placed)
     - `placed_timing.rst <placed_timing.rst>`_
   * - 10
     - committed RTL, clean build of the whole flow
     - as run 9, box at the soft buffer's height (233.28 x 346.68 um)
     - 8.0
     - 0
     - -6.8
     - 0.099
     - not run
     - 130,704
     - 22,717 + macros (placed)
     - `congestion_probe.rst <congestion_probe.rst>`_

Macros add 16,345 um2 to every area. Area is the synthesized cell area for
runs 1 to 3 and the placed cell area, with repair buffers and without tap
cells, for runs 4 to 10. Cells are the synthesized count, but for run 5, which
gives the placed count.
