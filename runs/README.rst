Runs
====

Each row is one run of the flow at full size. Up to run 10, timing is at the
slow corner after placement, with ideal clocks, 30 ps of setup uncertainty
and the 5 % derates (10 % on the SRAMs, whose views are typical only), and
hold is with ideal clocks, before any hold repair. From run 12 on, the runs
reach GDS, and timing is after detailed routing on extracted wires, with
setup at the slow corner and hold as the worse of the slow and fast
corners, after hold repair. Every slack rests on the typical-only SRAM
views, so it is an estimate. Overflow is the global placer's final density
overflow up to run 7, the share of the die that the global router found over
capacity in run 8, the tracks over capacity on the first global route in
run 11, and from run 12 on the gcell edges over the reduced capacity (a
quarter of each layer held back) in the last global route of the global
routing stage. The DRC count is the detailed router's.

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

   * - 11
     - committed RTL at one antenna lane, chains ordered by position
     - clock tree; global route probe (scratch)
     - 24.6 placed, -241.6 after the tree
     - 0 placed
     - -5.4 placed
     - 1,172,797 tracks over on the first route
     - not run
     - 98,210
     - not kept
     - `congestion_cause.rst <congestion_cause.rst>`_, `clock_tree.rst <clock_tree.rst>`_
   * - 12
     - as run 11, chains in band order, constraints fixed for the tree
     - GDS
     - 20.3
     - 0
     - -1.2
     - 26 edges, all with free tracks
     - 0
     - 98,210
     - 16,112 + macros (routed)
     - `congestion_cause.rst <congestion_cause.rst>`_, `clock_tree.rst <clock_tree.rst>`_
   * - 13
     - as run 12, SRAM clock buffers
     - GDS
     - 32.0
     - 0
     - 5.5
     - 8 edges, all with free tracks
     - 0
     - 98,210
     - 15,787 + macros (routed)
     - `clock_tree.rst <clock_tree.rst>`_
   * - 14
     - as run 13, shift-mode reset bounds, port buffers
     - GDS
     - 30.5
     - 0
     - 0.5
     - 12 edges, all with free tracks
     - 0
     - 98,210
     - 15,787 + macros (routed)
     - `routed_signoff.rst <routed_signoff.rst>`_
   * - 15
     - as run 14, hold margin 15 ps
     - GDS
     - 14.7
     - 0
     - 10.9
     - 2 edges, all with free tracks
     - 0
     - 98,210
     - 15,911 + macros (routed)
     - `routed_signoff.rst <routed_signoff.rst>`_
   * - 16
     - run 13's routed database (commit a48d183)
     - whole sign-off run, first
     - functional mode met; shift -127.7
     - 
     - met
     - none
     - deck not finished
     - 109,383 placed
     - as run 13
     - `signoff_first.rst <signoff_first.rst>`_
   * - 17
     - run 15's routed database, constraints of ca4c3a1
     - sign-off timing groups
     - -484.6 (scan_en, functional)
     - 
     - met
     - none
     - not run
     - 98,210
     - as run 15
     - `constraints_early.rst <constraints_early.rst>`_
   * - 18
     - as run 15, constraints of 9208589 (``scan_en`` held low in functional mode)
     - GDS; sign-off timing groups
     - 46.2 (sign-off); 34.8 (flow)
     - 0
     - 11.8
     - 15 edges, all with free tracks
     - 0
     - 98,210
     - 15,887 + macros (routed)
     - `functional_scan_enable.rst <functional_scan_enable.rst>`_
   * - 19
     - 824b88d (stream rule, kept reset bypass), constraints of 9208589
     - GDS; DRC deck
     - 3.8 (flow)
     - 0
     - 9.3 (flow)
     - 21 edges, all with free tracks
     - 0; deck passes
     - 97,759
     - 15,866 + macros (routed)
     - `functional_scan_enable.rst <functional_scan_enable.rst>`_
   * - 20
     - run 15's routed database
     - power grid: sign-off grid, power and ir, one feed point a bump
     - not timed
     -
     -
     - none
     - not run
     - 98,210
     - as run 15
     - `ir_drop.rst <ir_drop.rst>`_
   * - 21
     - as run 15, constraints of ca4c3a1, M8 and M9 straps every 5.4 um
     - power grid, GDS; sign-off grid, power, ir and routing with pad feeds
     - -116.0 (scan_en, functional)
     - -57,007
     - 8.3
     - 9 edges, all with free tracks
     - 0
     - 98,210
     - 15,974 + macros (routed)
     - `ir_drop.rst <ir_drop.rst>`_
   * - 22
     - run 21's routed database, one feed point a bump
     - power grid: sign-off power and ir
     - not timed
     -
     -
     - none
     - not run
     - 98,210
     - as run 21
     - `ir_drop.rst <ir_drop.rst>`_
   * - 23
     - as run 21, M8 and M9 straps every 16.2 um (control)
     - power grid, GDS; sign-off power and ir with pad feeds
     - -137.7
     - -330,129
     - 2.9
     - 19 edges, all with free tracks
     - 0
     - 98,210
     - 16,361 + macros (routed)
     - `ir_drop.rst <ir_drop.rst>`_
   * - 24
     - frozen RTL 373a942, clean checkout of c6fc60a, ``make signoff``
     - GDS; whole sign-off run, stopped after LVS
     - 21.9 (flow)
     - 0
     - 7.0 (flow)
     - 18 edges, all with free tracks
     - 0
     - 97,111
     - 15,776 + macros (routed)
     - `signoff_freeze.rst <signoff_freeze.rst>`_
   * - 25
     - as run 24, chain ends off synchronizers (1d6fe7b)
     - GDS; whole sign-off run
     - 12.1 (sign-off); 5.2 (flow)
     - 0
     - 10.7
     - 13 edges, all with free tracks
     - 0; deck passes
     - 97,111
     - 15,649 + macros (routed)
     - `signoff_freeze.rst <signoff_freeze.rst>`_
   * - 26
     - run 25's routed database
     - whole sign-off run with ``--record``, SIGNOFF PASS
     - 12.1 (sign-off)
     - 0
     - 10.7
     - as run 25
     - 0; deck passes
     - 97,111
     - as run 25
     - `signoff_freeze.rst <signoff_freeze.rst>`_
   * - 27
     - frozen (373a942), checkout of 60199d9
     - ``make signoff`` on a new machine: GDS, hand-off views, whole
       sign-off run, SIGNOFF PASS
     - 12.1 (sign-off)
     - 0
     - 10.7
     - as run 25
     - 0; deck passes
     - 97,111
     - as run 25
     - `handoff_views.rst <handoff_views.rst>`_
   * - 28
     - frozen, bench of d3f1dba
     - run 27's netlists, function part of sign-off with the new bench
       checks, all six pass
     - as run 27
     - 
     - 
     - 
     - 
     - 97,111
     - as run 25
     - `handoff_views.rst <handoff_views.rst>`_
   * - 29
     - run 27's routed database
     - the layout tool's timer and extraction, one mode and corner a
       session, against sign-off's tables
     - -46.4 (tool default); 12.0 (inputs alone, sign-off's wires); 6.3
       (own extraction)
     - 
     - 17.9; 29.9; 29.8 (SS)
     - as run 27
     - as run 27
     - 97,111
     - as run 25
     - `timing_correlation.rst <timing_correlation.rst>`_
   * - 30
     - frozen, flow of the scan_en tree, inputs timed alone and a 20 ps
       setup margin
     - GDS flow; sign-off timing group on its database
     - 17.4 (sign-off); 21.2 (flow)
     - 0
     - 4.2
     - 13 edges, all with free tracks
     - 0
     - 97,111
     - 15,712 + macros (routed)
     - `scan_enable_tree.rst <scan_enable_tree.rst>`_
   * - 31
     - as run 30 with a 25 ps hold margin
     - GDS flow, flow timing only
     - 32.9 (flow)
     - 0
     - 10.8
     - not read
     - 0
     - 97,111
     - 16,125 + macros (routed), 13,129 hold buffers
     - `scan_enable_tree.rst <scan_enable_tree.rst>`_
   * - 32
     - as run 30, with the hold ECO and the port slew repair (33ad7dd)
     - GDS flow; sign-off timing, layout and logic checks but drc, ir and
       power, all pass
     - 18.6 (sign-off); 21.8 (flow)
     - 0
     - 10.1
     - 19 edges, all with free tracks
     - 0
     - 97,111
     - 15,713 + macros (routed)
     - `scan_enable_tree.rst <scan_enable_tree.rst>`_
   * - 33
     - frozen, flow of 206e5e4 from a clean checkout
     - GDS, views, project checks; ``make signoff`` with the release bars
       and ``--record`` refused by sign-off, then bench, size, layout,
       power and timing checks with ``--record``, all pass
     - 18.6 (sign-off); 21.8 (flow)
     - 0
     - 10.1
     - 19 edges, all with free tracks
     - 0
     - 97,111
     - 15,713 + macros (routed)
     - `timing_correlation.rst <timing_correlation.rst>`_,
       `worst_paths.rst <worst_paths.rst>`_
   * - 34
     - frozen, release 1.0, clean checkout of f2a91b4
     - ``make signoff`` with the release bars: GDS, views, project checks,
       whole sign-off run in SIGNOFF PASS, flow within 3.2 ps of sign-off;
       DRC again with two further seeds
     - 18.6 (sign-off); 21.8 (flow)
     - 0
     - 10.1
     - 19 edges, all with free tracks
     - 0; deck passes on 277 windows over three draws
     - 97,111
     - 15,713 + macros (routed)
     - `release_1_0.rst <release_1_0.rst>`_
   * - 35
     - frozen, clean checkout of 132f296
     - hold repair pads only endpoints under its margin, ECO to release
       1.0's hold figures; ``make signoff`` with ``--record``: SIGNOFF PASS,
       flow within 3.5 ps of sign-off
     - 41.4 (sign-off); 41.3 (flow)
     - 0
     - 11.1
     - 20 edges, all with free tracks
     - 0
     - 97,111
     - 15,557 + macros (routed)
     - `hold_cells.rst <hold_cells.rst>`_
   * - 36
     - frozen, run 35's database and the scripts of 6fa0b83
     - leakage recovery stage, extraction and post-route timing; bench,
       size, placement, routing, power and timing checks with ``--record``,
       all pass, every slack item at or above run 35's
     - 41.6 (sign-off); 41.6 (flow)
     - 0
     - 11.1
     - 20 edges, all with free tracks
     - 0
     - 97,111
     - 15,557 + macros (routed)
     - `leakage_recovery.rst <leakage_recovery.rst>`_
   * - 37
     - frozen, release 1.1, clean checkout of 67dce12
     - ``make signoff`` with the release bars: GDS, views, project checks,
       whole sign-off run in SIGNOFF PASS (29 checks, record 17 of 17), flow within 3.5 ps of sign-off; four setup items below release 1.0's in ``make slack-items``
     - 41.6 (sign-off); 41.6 (flow)
     - 0
     - 11.1
     - 20 edges, all with free tracks
     - 0
     - 97,111
     - 15,557 + macros (routed)
     - `release_1_1.rst <release_1_1.rst>`_
   * - 38
     - frozen, the scripts of fa3a700, whole flow
     - recovery with the setup-item step (5 cells one flavor down),
       extraction, post-route timing; bench, parasitics, slack, corners
       and power with ``--record``, all pass, every slack item at or above
       its bar
     - 41.6 (sign-off); 41.6 (flow)
     - 0
     - 11.1
     - 20 edges, all with free tracks
     - 0
     - 97,111
     - 15,557 + macros (routed)
     - `leakage_recovery.rst <leakage_recovery.rst>`_
   * - 39
     - frozen, release 1.1, clean checkout of 9fd2817
     - ``make signoff`` with the release bars: GDS, views, project checks,
       whole sign-off run in SIGNOFF PASS (29 checks, record 17 of 17),
       flow within 3.5 ps of sign-off, all 24 slack items at or above
       their bars
     - 41.6 (sign-off); 41.6 (flow)
     - 0
     - 11.1
     - 20 edges, all with free tracks
     - 0
     - 97,111
     - 15,557 + macros (routed)
     - `release_1_1.rst <release_1_1.rst>`_
   * - 40
     - frozen at fbb3ab2, release 1.2; the new outline, scripts before
       cbcae35
     - whole flow on the 192.24 x 346.68 um outline, stopped in the
       leakage recovery on a 1.3 fs setup move
     - not reached
     - not reached
     - not reached
     - 10 edges, all with free tracks
     - 0
     - 85,901
     - not reached
     - `release_1_2.rst <release_1_2.rst>`_
   * - 41
     - frozen at fbb3ab2
     - whole flow to GDS with the recovery's 5 fs tolerance; FF hold 6.54 ps
       behind the grid's write-data buffer, ``scan_out[14]`` at 98.3 ps of
       output setup at SS
     - 47.8 (flow)
     - 0
     - 6.5
     - 10 edges, all with free tracks
     - 0
     - 85,901
     - not kept
     - `release_1_2.rst <release_1_2.rst>`_
   * - 42
     - frozen at fbb3ab2, the scripts of c631164
     - whole flow with chain ends at the ``scan_out`` pins and the ECO of
       cbcae35; two input paths at FF under release 1.1's hold item (8.68
       and 10.47 ps), sign-off stopped after its placement check
     - 43.9 (flow)
     - 0
     - 8.7
     - 12 edges, all with free tracks
     - 0
     - 85,901
     - not kept
     - `release_1_2.rst <release_1_2.rst>`_
   * - 43
     - frozen at fbb3ab2, the scripts of 3379db5
     - whole flow with the input guard of the hold ECO and the output
       setup items in the recovery; ``make signoff`` with ``--record``:
       SIGNOFF FAIL on the slew of three hold cells, FF hold item 0.20 ps
       under release 1.1's
     - 44.0 (sign-off); 43.9 (flow)
     - 0
     - 10.9
     - 12 edges, all with free tracks
     - 0
     - 85,901
     - 14,000 + macros (routed)
     - `release_1_2.rst <release_1_2.rst>`_
   * - 44
     - frozen, release 1.2, clean checkout of 7ba1a88
     - ``make signoff`` with the release bars: GDS, views, project checks,
       whole sign-off run in SIGNOFF PASS (28 checks, record 17 of 17),
       flow within 4.8 ps of sign-off, all 24 setup, hold and output items
       at or above release 1.1's
     - 44.0 (sign-off); 43.9 (flow)
     - 0
     - 11.5
     - 12 edges, all with free tracks
     - 0
     - 85,901
     - 14,004 + macros (routed)
     - `release_1_2.rst <release_1_2.rst>`_
   * - 45
     - frozen at fbb3ab2, the scripts of cbf2165
     - whole flow with 104 spare groups and the hold ECO aimed at run 44's
       items; padding every port under its hold item took ``llr_tvalid``
       to 63.7 ps of output setup at SS before the recovery (139.2 after);
       the first metal-only ECO routed on its database
     - 46.9 (flow)
     - 0
     - 10.4
     - 13 edges, all with free tracks
     - 0
     - 85,901
     - not kept
     - `release_1_3.rst <release_1_3.rst>`_
   * - 46
     - frozen at fbb3ab2, the scripts of 42f2fbc
     - whole flow with the port rule of the hold ECO; sign-off of the base
       passed every check but the record (cell area and power moved with
       the spares), 14 of 36 slack items under run 44's; the ECO's scratch
       route left shorts at one group and routed with two
     - 46.9 (sign-off); 46.9 (flow)
     - 0
     - 10.4
     - 13 edges, all with free tracks
     - 0
     - 85,901
     - 14,425 + macros (routed)
     - `release_1_3.rst <release_1_3.rst>`_
   * - 47
     - frozen at fbb3ab2, 42f2fbc with a 10 ps sibling window in the ECO
     - whole flow from synthesis in a build folder of its own; routed DEF
       identical to run 46's, so the window had no effect and was dropped
     - 46.9 (flow)
     - 0
     - 10.4
     - 13 edges, all with free tracks
     - 0
     - 85,901
     - 14,425 + macros (routed)
     - `release_1_3.rst <release_1_3.rst>`_
   * - 48
     - frozen, clean checkout of 17b2db9
     - ``make signoff`` with the release bars: the flow and the checks
       beside sign-off passed in 15 minutes, then make stopped at "no rule
       to make target 'metal-eco'", because rewriting the sign-off target
       had dropped the ECO's rules; 99feadb restores them
     - 46.9 (flow)
     - 0
     - 10.4
     - 13 edges, all with free tracks
     - 0
     - 85,901
     - not kept
     - `release_1_3.rst <release_1_3.rst>`_
   * - 49
     - frozen, release 1.3, clean checkout of 99feadb (release commit
       31a5f91)
     - ``make signoff`` with the release bars: base and metal-only ECO
       built, base sign-off in SIGNOFF PASS (28 checks, record 17 of 17);
       the ECO's sign-off, side by side with it, ran out of memory and,
       run again alone, ended in SIGNOFF PASS (29 checks, record 17 of 17,
       frozen with no cell changed and 13 nets rerouted); 14 of 36 items
       under run 44's, 7 of the ECO's under the base's by 0.3 ps at most
     - 46.9 (sign-off); 46.9 (flow)
     - 0
     - 10.4
     - 13 edges, all with free tracks
     - 0
     - 85,901
     - 14,425 + macros (routed)
     - `release_1_3.rst <release_1_3.rst>`_
   * - 50
     - release 1.4 RTL (acknowledge held through a core reset, descriptor
       rule), clean checkout of 3cdb33c, sign-off on aa87c51
     - flow to GDS and hand-off views; access bench passes and fails on
       the old RTL; ``make signoff`` with the release bars: 27 of 28
       checks pass, record fails on ``excepted_endpoints`` (6,652 against
       6,650 recorded; the RTL change adds a register); 16 of 36 items under run
       44's; ``make correlation`` passes
     - 34.1 (sign-off); 37.0 (flow)
     - 0
     - 12.4
     - 18 edges, all with free tracks
     - 0
     - 84,318
     - 14,307 + macros (routed)
     - `release_1_4.rst <release_1_4.rst>`_
   * - 51
     - as run 50
     - ``signoff run --only`` bench, size, placement, routing, power,
       slack, exceptions, constrained and sdc with ``--record`` on run 50's
       build: the nine checks pass and 15 figures are written to
       ``runs/signoff.csv`` (commit 735558f)
     - 34.1 (sign-off)
     - 0
     - 12.4
     - as run 50
     - 0
     - 84,318
     - 14,307 + macros (routed)
     - `release_1_4.rst <release_1_4.rst>`_
   * - 52
     - release 1.4, checkout of 735558f on run 50's build
     - ``make signoff`` with the release bars: SIGNOFF PASS (28 checks,
       record 17 of 17) in 56 minutes; slack items equal to run 50's, 16
       of 36 under run 44's
     - 34.1 (sign-off)
     - 0
     - 12.4
     - as run 50
     - 0
     - 84,318
     - 14,307 + macros (routed)
     - `release_1_4.rst <release_1_4.rst>`_

Macros add 16,345 um2 to every area. Area is the synthesized cell area for
runs 1 to 3 and the placed or routed cell area, with repair, tree and hold
buffers, for runs 4 to 15 (without tap cells up to run 10, with them and
without fillers from run 12 on). Cells are the synthesized count, but for
run 5, which gives the placed count.
