Release 1.1
===========

Run 39 is the release run: ``make signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 9fd2817, with the
build folder a link to an empty folder under ``/var/cache``. It rebuilt
everything from synthesis to GDS and the hand-off views, ran the checks
beside sign-off and the whole sign-off run with the release bars, and then
compared the flow's timing and the slack items with earlier runs'. It took
86 minutes (``real`` of ``time``), about 22 of them before sign-off
started.

Run 37, on commit 67dce12, was the first release run of 1.1. It also ended
in SIGNOFF PASS, but ``make slack-items`` found four setup items under
release 1.0's (functional at FF by 0.25 ps, shift mode at SS, TT and FF by
0.11, 0.02 and 0.01 ps). Commit fa3a700 added the recovery stage's
setup-item step for them (``runs/leakage_recovery.rst``), and run 39
replaces run 37 as the release run.

Record
------

Sign-off refuses ``--record`` in a release run, so run 38 ran the checks
that carry the timing and power figures (bench, parasitics, slack, corners
and power) with ``--record`` on the database of commit fa3a700's flow. Its
figures equalled run 36's, so ``runs/signoff.csv`` came out unchanged. The
other recorded figures (cell area, wire length, sizes and the exception
counts) cannot move with a swap between flavors of one outline. Run 39
rebuilt run 38's database bit for bit: its ECO and final DEF and its final netlist equal run 38's. Its record check
compared 17 items against the record and passed.

Checks
------

Sign-off ended in SIGNOFF PASS with 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults). The checks beside sign-off
(scan shift through every chain, the four-state reset check, the Vt mix,
the floorplan and scan targets) passed, each also failing on its kept bad
case, and so did the comparison of the flow's timing with sign-off's,
within 3.5 ps on the 20 worst endpoints of each mode, corner and side. From
the run's log::

    PASS  slack        36 of 36 items passed, 1678 s
    PASS  equiv        6 of 6 items passed, 519 s
    PASS  drc          3 of 3 items passed, 2378 s
    PASS  lvs          7 of 7 items passed, 1036 s
    PASS  ir           2 of 2 items passed, 2658 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bluebottle_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make slack-items`` then passed, and so did its kept bad case::

    PASS setup/func/FF: 241.94 ps against 240.08 ps (+1.86 ps)
    PASS setup/scan_shift/FF: 862.58 ps against 857.94 ps (+4.64 ps)
    PASS setup/scan_shift/SS: 715.71 ps against 703.29 ps (+12.42 ps)
    PASS setup/scan_shift/TT: 810.18 ps against 802.07 ps (+8.11 ps)
    all 24 items are at or above their bars

The pending list is empty. ``signoff/report_excerpt.txt`` holds every
check's line and the worst item of each slack, coverage, mutant and drop
check.

Worst items
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 34)
     - Run 37
     - Release 1.1 (run 39)
   * - setup, functional, SS, TT, FF
     - +18.6, +165.2, +240.1 ps
     - +41.6, +179.1, +239.8 ps
     - +41.6, +179.1, +241.9 ps
   * - hold, both modes, SS, TT, FF
     - +30.7, +21.0, +10.1 ps
     - +31.9, +21.7, +11.1 ps
     - +31.9, +21.7, +11.1 ps
   * - setup, shift, SS, TT, FF
     - +703.3, +802.1, +857.9 ps
     - +703.2, +802.1, +857.9 ps
     - +715.7, +810.2, +862.6 ps
   * - static drop, VDD and VSS
     - 1.49 %, 1.07 %
     - 1.49 %, 1.06 %
     - 1.49 %, 1.06 %
   * - power at TT, bench workload
     - 44.68 mW
     - 44.44 mW
     - 44.44 mW

Not checked
-----------

Sign-off's DRC deck ran on 147 of the 735 windows, its default draw, and
no further seed was drawn for this release. The hand-off views have not
been read by any chip-level run. ``make eqcheck-final`` ran on run 38's
routed netlist, which run 39 rebuilt bit for bit, and not in run 39
itself.
