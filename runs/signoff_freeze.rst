Whole sign-off of the frozen RTL
================================

Runs 24 and 25 build the frozen RTL (commit 373a942) from a clean checkout
with ``make signoff``: synthesis, floorplan with the frozen outline, power
grid, scan, placement, clock tree, routing and the GDS merge, then the
project's checks and the whole sign-off run at four threads.

Run 24
------

Run 24 (checkout of c6fc60a) routed clean at +21.9 ps of setup and +7.0 ps
of hold by the flow's own extracted timing. The sign-off run failed the
crossing check early::

    FAIL  crossings    9 of 10 items passed
      fail synchroniser/u_control_registers.slot_done_request: ... stage 1 of 2
      (u_apb_interface.u_slot_done_synchronizer.first_stage) must feed one
      flip-flop of its own clock and nothing else, and feeds scan_out[15], ...

The scan stitcher ends each chain on a flop that reset sets and whose inputs
stay known, so that ``scan_out`` is known in functional mode. After the APB
change of 373a942 the nearest such flop to the end of the ``pclk`` chain was
the first stage of the slot-done synchronizer, which then drove
``scan_out[15]``. The stitcher now never picks a synchronizer's first stage
(commit 1d6fe7b), and the chain ends on ``slot_done_acknowledge`` instead.
We stopped run 24 after LVS and started run 25.

Run 25
------

Run 25 (checkout of 1d6fe7b) passed 28 checks. The one failure was the
record check, because no run had yet written the block's figures to
``runs/signoff.csv``::

    ERROR record       0 of 1 items passed
      error run: runs/signoff.csv has no row for bluebottle_pucch: run once with --record, and commit it
    SIGNOFF FAIL bluebottle_pucch (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Item
     - Run 25
   * - setup, worst of both modes (SS)
     - +12.1 ps, de-precoder butterfly
   * - hold, worst (FF)
     - +10.7 ps, ingest write data into grid bank 2
   * - static drop
     - VDD 1.49 %, VSS 1.07 %, at the descriptor SRAM
   * - coverage, all runs
     - 98.0 % of lines, 95.9 % of branches
   * - mutants
     - 26 of 30, 17 of 20 in control
   * - DRC
     - 0 markers beyond the 14 rules that stock blocks break, 147 of 735
       windows
   * - crossings, gate-level runs, LVS, equivalence
     - pass
   * - cells at synthesis, routed cell area
     - 97,102 (sign-off's count), 15,649 um2 with taps, without fillers
   * - Vt mix of the routed design
     - SLVT 10.0 %, LVT 18.9 %, RVT 71.1 %

The flow's own timing read +5.2 ps of setup where sign-off read +12.1 ps,
so the flow stays slightly pessimistic, as on run 18. The setup margin is
small: the deepest arithmetic of the de-precoder and the demapper sets it,
not the control logic that changed since run 15.

Run 26
------

Run 26 repeated the whole sign-off run on run 25's database with
``--record``, at six threads, which wrote the block's figures to
``runs/signoff.csv`` (the file is the command's output, committed as it
wrote it). Every check gave the same result and figures as in run 25::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bluebottle_pucch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A later run compares its figures with that file and fails the record check
if any moves by more than 2 %.

Not run: the release bars (``--release``), a second DRC draw of windows
(``--seed``), and any timing at a corner that sign-off does not load. The
SRAM views are typical only, so timing through the macros, power and drop
are estimates.
