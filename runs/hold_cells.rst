Hold cells of release 1.0 and the hold repair change
====================================================

Release 1.0's routed block holds 5,295 hold cells, about 5 % of its
107,319 cells: 5,274 from hold repair at the clock tree and global routing
stages and 21 from the post-route ECO. That is about 330 more than run 27.
This record counts them by class, finds what asks for each class, and
follows the change that run 35 made to the flow.

Counting
--------

``make hold-cells`` times a stage's routed database in OpenROAD at SS and
FF, in functional mode with ``scan_en`` free as the flow reads it, and
reports every endpoint whose worst hold path carries a hold cell
(``flow/hold_report.tcl``, ``scripts/hold_cells.py``). A cell belongs to the
class of the worst endpoint whose path carries it. The skew is the capture
register's clock arrival less the launch register's, and for a port the
launch arrival is that of the reference register of the port budgets. The
figures below are run 34's database at FF, where every class binds.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Hold cells
     - Median skew (ps)
     - Median hold time (ps)
     - Median hold cells' delay (ps)
     - Median slack (ps)
     - Under 15 ps without them
     - Launch and capture behind different clock gates
   * - scan input (``SI``)
     - 2,297
     - 3,288
     - 25.5
     - 8.8
     - 17.3
     - 27.9
     - 2,151
     - 1,281
   * - SRAM input pin
     - 1,017
     - 790
     - 41.1
     - 50.0
     - 46.4
     - 58.0
     - 690
     - 922
   * - input port
     - 351
     - 1,121
     - 33.2
     - -4.5
     - 87.7
     - 54.8
     - 282
     - 350
   * - functional (``D``)
     - 166
     - 95
     - 35.5
     - 6.9
     - 16.8
     - 48.2
     - 29
     - 142

* Scan inputs. Chains are stitched by location before the clock tree
  exists, so chain neighbours sit on different clock leaves (only 276 of
  the 2,297 pairs share one) and, in 1,281 pairs, behind different clock
  gates, whose branches the tree builder balances coarsely. The capture
  register is clocked 25 ps after the launch register at the median, and
  a scan hop has almost no logic to cover that.
* SRAM pins. The SRAM view asks for 50 ps of hold at every corner, and the
  SRAMs are clocked up to 46 ps after the registers that drive them. The
  view is typical only, so this class rests on an estimate.
* Ports. The minimum input delay is zero at the mean clock arrival of the
  registers, and the capturing registers of ``re_*``, ``llr_tready`` and
  ``scan_in`` are clocked about 33 ps after that mean at FF. Every input
  bit needs its own delay cells (256 ``re_tdata`` bits among them).
* Functional paths need few cells. Their logic covers the skew.

Surplus padding
---------------

The median FF slack through the hold cells was 42.4 ps, against the
15 ps margin that repair aims at, and 3,193 of the 5,295 cells could each
have been taken out alone with 15 ps left at both corners. The layout
tool's hold repair pads by default also the endpoints that already meet
the margin, to keep slack in hand, and the flow repairs hold twice, at the
clock tree on placement estimates and again at global routing, so the
padding adds up. On run 34's database the global route's estimate gave the
hold cells a median of only 4.5 ps less FF slack than the routed wires, so
the surplus is not an estimate that routing took back.

The rise of about 330 cells against run 27 came at the clock tree stage,
where repair inserted 2,848 hold cells against 2,486. Between those runs
the timer began to time each gate input alone, which reads AO and OA gates
faster, and the ``scan_en`` tree was built. We have not separated the two.

The ``llr_tready`` path
-----------------------

Release 1.0's worst setup path, ``llr_tready`` to
``u_llr_output.beat_valid``, carried three delay cells (167 ps at SS):

* ``hold7460`` and ``hold11121``, on the shared part of ``llr_tready``'s
  fan-out. The worst hold path through them, to ``llr_tuser[9]``, had
  61 ps at FF, and without both cells (23.6 ps) it would still have had
  37 ps. Both were surplus padding.
* ``hold8021``, an ``HB4xp67`` at ``beat_valid``'s ``D`` pin. The
  register is clocked 23 ps after the reference at FF and the port's
  minimum delay is zero, so without hold cells the path would miss hold
  by about 1 ps at FF. A delay cell is needed there, and the port budget
  sets its size.

Change
------

Hold repair at the clock tree and global routing now pads only the
endpoints under its margin (``tools/repair_settings.tcl``). Without the
padding in hand, the routed block ends closer to its hold targets, so the
ECO now times SS, TT and FF, pads every endpoint under 31, 21.5 and 11 ps
(release 1.0's sign-off figures with a guard), gives loads of one net that
are within 5 ps of their target one delay cell together, and locks every
other cell while the delay cells are placed. A first trial without these
ECO changes ended at 26.5 ps of SS hold and 7.7 ps at FF: padding one load
of an SRAM write-data net sped up the other bank's load, and the detailed
placer moved neighbours of the new cells and rerouted their nets.

Result
------

Run 35 is ``make signoff`` with ``--record`` from a clean checkout of
commit 132f296, 87 minutes in all. It ended in SIGNOFF PASS with 28 checks
passed, and the flow's timing agreed with sign-off's within 3.5 ps on the
20 worst endpoints of each mode, corner and side. The run's figures are in
``runs/signoff.csv``, and ``make hold-cells`` on its database gives the
class figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (release 1.0)
     - Run 35
   * - hold cells (repair + ECO)
     - 5,295 (5,274 + 21)
     - 3,680 (3,619 + 61)
   * - hold cells on scan inputs, SRAM pins, ports, functional paths
     - 3,288, 790, 1,121, 95
     - 2,498, 478, 669, 35
   * - hold cells removable alone with 15 ps left
     - 3,193
     - 666
   * - median FF slack through hold cells
     - 42.4 ps
     - 28.1 ps
   * - cells (without taps and fillers)
     - 107,319
     - 105,707
   * - RVT, LVT, SLVT
     - 67.7 %, 20.1 %, 12.2 %
     - 67.8 %, 23.2 %, 8.9 %
   * - cell area (sign-off)
     - 15,532 um2
     - 15,375 um2
   * - standard-cell leakage at SS, TT, FF (``make leakage``)
     - 1,029.2, 146.7, 92.6 uW
     - 834.5, 113.9, 71.5 uW
   * - power, sign-off's workload at TT
     - 44.68 mW
     - 44.52 mW
   * - setup at SS (sign-off)
     - +18.6 ps, ``llr_tready`` to ``beat_valid``
     - +41.4 ps, in the estimator's group sums
   * - hold at SS, TT, FF (sign-off)
     - +30.7, +21.0, +10.1 ps
     - +31.9, +21.7, +11.1 ps

With the padding gone, repair had less delay to cover on the critical
paths and used fewer SLVT cells (9,431 against 13,085), which the leakage
record takes up. ``llr_tready`` now reaches ``beat_valid`` through one
``HB4xp67`` at its ``D`` pin, the cell that its hold needs, and the path
has 45.1 ps at SS in the flow's timer, 23 ps more than in run 34.

Against run 34, sign-off's setup items at SS and TT rose by 22.8 and
13.9 ps and every hold item rose by 0.7 to 1.3 ps. Six items fell, all
with hundreds of picoseconds to spare: setup at FF in functional mode by
0.34 ps (239.74 ps, a port path from ``llr_tready`` whose reference clock
arrival moved with the new tree), shift-mode setup by 0.11 to 0.26 ps on
the crossing bound into ``apb_pslverr``, and shift-mode setup to the
outputs by 15 to 58 ps out of 5.4 to 5.7 ns. ``runs/slack_items_run35.csv``
holds every item of the run.
