Release 1.0
===========

Run 34 is the release run: ``make signoff SIGNOFF_CORES=12
SIGNOFF_FLAGS=--release`` from a clean checkout of commit f2a91b4, with the
build folder a link to an empty folder under ``/var/cache``. It rebuilt
everything from synthesis to GDS and the hand-off views, ran the checks
beside sign-off, ran the whole sign-off with the release bars, and then
compared the flow's timing with sign-off's. It took 85 minutes
(``real`` of ``time``), about 16 of them before sign-off started.

Release bars
------------

The first attempt, run 33 on commit 206e5e4, asked for the release bars and
for ``--record`` in the same run, which sign-off refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The flow and the views of that attempt were complete, so run 33 then ran
the checks that carry the recorded figures (bench, size, placement,
routing, power and the timing group) with ``--record`` on that database,
all passing, and commit f2a91b4 added the figures to ``runs/signoff.csv``.
Run 34's record check compares against them. The release bars found
nothing else that an ordinary run does not.

Checks
------

Sign-off ended in SIGNOFF PASS with 29 checks passed and 5 not
applicable (frozen, antenna, rebuilt, levels, faults), the record check
among the passes. The checks beside sign-off (scan shift through every
chain, the four-state reset check, the Vt mix, the floorplan and scan
targets) passed, each also failing on its kept bad case, and so did the
comparison of the flow's timing with sign-off's. From the run's log::

    PASS  slack        36 of 36 items passed, 1769 s
    PASS  ir           2 of 2 items passed, 2486 s
    PASS  drc          3 of 3 items passed, 2361 s
    PASS  lvs          7 of 7 items passed, 1168 s
    PASS  mutants      2 of 2 items passed, 992 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bluebottle_pucch: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/report_excerpt.txt`` holds every check's line and the worst item
of each slack, coverage, mutant and drop check.

Worst items
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Where
   * - setup, functional, SS
     - +18.6 ps
     - ``llr_tready`` to ``u_llr_output.beat_valid``
   * - hold, both modes, FF
     - +10.1 ps
     - ``u_ingest.grid_write_data[40]`` to a scan input in the estimator's
       lane
   * - setup, shift, SS
     - +703 ps
     - the crossing bound from ``response_error`` to ``apb_pslverr``
   * - static drop, VDD and VSS
     - 1.49 % and 1.07 %
     - the descriptor SRAM, in the far corner of the west arm
   * - lines and branches covered
     - 98.1 % and 96.0 %
     - 
   * - mutants caught
     - 26 of 30 and 17 of 20
     - 
   * - die area
     - 69,547.5 of 69,548 um2
     - 

DRC coverage
------------

Sign-off's DRC draws 147 of the die's 735 windows of about 10 um in each
run. Besides run 34's own draw, the drc check ran twice more with
``--seed 2`` and ``--seed 3``, each with its own ``--out``, on run 33's GDS,
whose layout ``strmcmp`` finds equal to run 34's (the files differ only in
the date in the header). ``scripts/drc_windows.py`` places each drawn
window on the grid from the extent of its wiring.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Not drawn before
     - Result
     - Stock markers (rules)
   * - run 34 (default draw)
     - 147
     - 146 places
     - pass, 0 violations
     - 135,680 (15)
   * - ``--seed 2``
     - 147
     - 79
     - pass, 0 violations
     - 135,892 (14)
   * - ``--seed 3``
     - 147
     - 52
     - pass, 0 violations
     - 137,364 (15)

Two windows of each draw lie in the notch and hold only slivers of the
cells at its edge, so the script places both on the same window of the L.
Over the three draws, 277 of the 735 windows (37.7 %) have been drawn at
least once, which is 46.2 % of the 599 windows whose centre lies in the L.
The default draw of run 34 covered the same places as run 27's. Each draw
found markers only in rules that stock blocks break too, which sign-off
does not judge. One of them is new against run 27's layout: a single
``V1.S.4`` via spacing marker at (98.71, 235.60) um, in the window that
run 34's draw and the third seed share. We left it, as sign-off counts its
rule among those that stock blocks break.

Not run
-------

* No chip-level timing, placement or drop analysis has read the views.
* The DRC deck has drawn 458 (62.3 %) of the die's windows in no run.
* Power and drop rest on the typical-only SRAM views and on sign-off's
  workload only.
