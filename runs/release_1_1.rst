Release 1.1
===========

Run 37 is the release run: ``make signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 67dce12, with the
build folder a link to an empty folder under ``/var/cache``. It rebuilt
everything from synthesis to GDS and the hand-off views, ran the checks
beside sign-off and the whole sign-off run with the release bars, and then
compared the flow's timing and the slack items with earlier runs'. It took
91 minutes (``real`` of ``time``), about 22 of them before sign-off
started.

Record
------

Sign-off refuses ``--record`` in a release run, so run 36 ran the checks
that carry the recorded figures (bench, size, placement, routing, power and
the timing group) with ``--record`` on the recovered database, built from
run 35's database with the scripts of commit 6fa0b83, and commit 67dce12
added the figures to ``runs/signoff.csv``. Run 37 rebuilt that database
bit for bit: its ECO and final DEF and netlist equal run 36's, and its
record check compared 17 items against the record and passed.

Checks
------

Sign-off ended in SIGNOFF PASS with 29 checks passed and 5 not applicable
(frozen, antenna, rebuilt, levels, faults). The checks beside sign-off
(scan shift through every chain, the four-state reset check, the Vt mix,
the floorplan and scan targets) passed, each also failing on its kept bad
case, and so did the comparison of the flow's timing with sign-off's,
within 3.5 ps on the 20 worst endpoints of each mode, corner and side. From
the run's log::

    PASS  slack        36 of 36 items passed, 1695 s
    PASS  equiv        6 of 6 items passed, 447 s
    PASS  drc          3 of 3 items passed, 2379 s
    PASS  lvs          7 of 7 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 2506 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bluebottle_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make slack-items`` then failed, and so ``make`` ended with an error after
sign-off. Four setup items are below release 1.0's, as run 35 left them;
every item is at or above run 35's::

    FAIL setup/func/FF: 239.83 ps against 240.08 ps (-0.25 ps)
    FAIL setup/scan_shift/FF: 857.93 ps against 857.94 ps (-0.01 ps)
    FAIL setup/scan_shift/SS: 703.18 ps against 703.29 ps (-0.11 ps)
    FAIL setup/scan_shift/TT: 802.05 ps against 802.07 ps (-0.02 ps)
    4 of 24 items are worse than their bar

The comparison stopped ``make`` before its kept bad case ran. That case
was run by hand with the same script and failed as it should (``FAIL
hold/func/FF: 10.03 ps against 10.13 ps``). Each of the four items stands
in ``signoff/pending``. ``signoff/report_excerpt.txt`` holds every check's
line and the worst item of each slack, coverage, mutant and drop check.

Worst items
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 34)
     - Release 1.1 (run 37)
   * - setup, functional, SS, TT, FF
     - +18.6, +165.2, +240.1 ps
     - +41.6, +179.1, +239.8 ps
   * - hold, both modes, SS, TT, FF
     - +30.7, +21.0, +10.1 ps
     - +31.9, +21.7, +11.1 ps
   * - setup, shift, SS, TT, FF
     - +703.3, +802.1, +857.9 ps
     - +703.2, +802.1, +857.9 ps
   * - static drop, VDD and VSS
     - 1.49 %, 1.07 %
     - 1.49 %, 1.06 %
   * - power at TT, bench workload
     - 44.68 mW
     - 44.44 mW

Not checked
-----------

Sign-off's DRC deck ran on 147 of the 735 windows, its default draw, and
no further seed was drawn for this release. The hand-off views have not
been read by any chip-level run. ``make eqcheck-final`` was not run on the
recovered netlist; sign-off's equivalence and RTL checks cover it.
