Static IR drop
==============

The first whole sign-off missed the static drop on both rails, with the
worst pin at the descriptor SRAM. We ran sign-off's grid, power and ir
checks again on run 15's routed database (run 20) to read where the drop
lies, before changing anything. The figures matched the first run:

.. code-block:: text

   Net              : VDD
   Total power      : 4.44e-02 W
   Supply voltage   : 7.00e-01 V
   Average IR drop  : 4.16e-02 V
   Worstcase IR drop: 5.93e-02 V
   Percentage drop  : 8.48 %

   fail drop/VSS: 5.3471 % (at most 3), 37.4 mV at u_control_registers.u_descriptor_ram.u_macro (109.07, 322.128)

Diagnosis
---------

The check feeds each rail at the points of the configuration, and each
point becomes a 1.6 um box on one M9 strap. The points stood on the nearest
strap of their net to the bump, between two crossings with M8. The
currents that the check writes out show each point's whole current running
along that one strap to the next crossing, and that leg alone costs most of
the drop:

.. list-table:: The leg from each feed point to its first M8 crossing (run 20)
   :header-rows: 1

   * - Point (um)
     - Current (mA)
     - Distance to the crossing (um)
     - Drop (mV)
   * - VDD (45.9, 50)
     - 9.7
     - 12.1
     - 27.8
   * - VDD (45.9, 150)
     - 14.1
     - 9.3
     - 29.2
   * - VDD (45.9, 250)
     - 18.8
     - 6.5
     - 27.6
   * - VSS (54.0, 100)
     - 16.6
     - 2.6
     - 3.3
   * - VSS (54.0, 300)
     - 7.4
     - 13.2
     - 20.9

So every cell pin within 5 um of a VDD point already dropped 33 to 42 mV,
and the best VDD pin dropped 31 mV. VSS was better only because two of its
points lay within 3 um of a crossing. A real bump lands on a pad, whose vias
reach every strap of its net under it, so a point between crossings is not
a model of it.

The rest of the drop, about 30 mV on VDD, came from spreading through the
mesh. One 1.6 um strap of each net every 16.2 um acts as a sheet of
4.1 ohm a square in each direction, and the worst place is the descriptor
SRAM. It draws 3.4 mW (1.9 mW from its Liberty view and the stated 1.5 mW)
on 700 um2, the densest load in the block, in the far corner of the west
arm, about 95 um from the nearest VDD point. Its own node sat only 3 mV
below the cells beside it (59.3 against 56.3 mV), so the macro grid was
not the cause. By a hand estimate at this power, the M5, M6 and M7 straps
each lose well under 1 mV between their crossings.

Fix
---

* The feed is a pad. Each bump keeps its site on the 100 um grid of its
  rail and becomes a 20 um square pad, fed at every crossing of its net's M8
  and M9 straps under the pad. The reasons for 20 um are in the floorplan
  document.
* The M8 and M9 straps stay 1.6 um wide, and their pitch goes from 16.2 to
  5.4 um. The mesh then acts as a sheet of 1.35 ohm a square, and a 20 um
  pad covers three or four straps of its net in each direction. The gap between a
  VDD and a VSS strap is 1.1 um, against the kit's 1.0 um for straps that
  wide.
* Nothing below M8 changed, and neither did the via arrays, the macro grid,
  the outline, the macros or the constraints.

Run 21 took the whole flow from synthesis to GDS with the new pitch, because
the constraints of commit ca4c3a1 had come in since run 15 (synthesis gave
the same netlist). Sign-off then ran its grid, power, ir and routing checks
on it (``--only ir,power,grid,routing``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (16.2 um, one point a bump)
     - Run 21 (5.4 um, pads)
   * - VDD worst
     - 59.3 mV, 8.48 %
     - 10.5 mV, 1.50 %
   * - VSS worst
     - 37.4 mV, 5.35 %
     - 7.5 mV, 1.07 %
   * - VDD pins, median and 99th percentile
     - 39.0 and 55.3 mV
     - 2.1 and 7.9 mV
   * - VSS pins, median and 99th percentile
     - 22.7 and 33.2 mV
     - 3.1 and 4.9 mV
   * - Worst place, both rails
     - descriptor SRAM
     - descriptor SRAM
   * - Power at TT
     - 44.4 mW
     - 44.8 mW
   * - Feed points, VDD and VSS
     - 5 and 4
     - 80 and 60
   * - M7 to M8 and M8 to M9 via arrays
     - 631 and 428
     - 1,862 and 3,661

.. code-block:: text

   PASS  grid         7 of 7 items passed, 358 s
   PASS  routing      6 of 6 items passed, 1129 s
   PASS  power        4 of 4 items passed, 1138 s
   drop/VDD: 1.5043 % (at most 3), 10.5 mV at u_control_registers.u_descriptor_ram.u_macro (109.07, 322.512)
   drop/VSS: 1.0667 % (at most 3), 7.47 mV at u_control_registers.u_descriptor_ram.u_macro (109.07, 322.128)

The ir check itself failed only on the two pending rows, which had nothing
left under them and have been removed.

Each half of the fix
--------------------

Sign-off's power and ir checks ran twice more to split the gain: on run
21's database with the old feed of one point a bump (run 22), and on a
control flow built from the same commit as run 21 with the pitch of
16.2 um put back, fed from 20 um pads (run 23). On the old mesh a 20 um pad
covers only one to four crossings of its net.

.. list-table:: Worst VDD and VSS drop (mV)
   :header-rows: 1

   * - Feed
     - M8 and M9 every 16.2 um
     - M8 and M9 every 5.4 um
   * - One point a bump
     - 59.3 and 37.4 (run 20)
     - 19.2 and 15.9 (run 22)
   * - 20 um pads
     - 26.5 and 23.9 (run 23)
     - 10.5 and 7.5 (run 21)

The denser mesh alone passes (2.74 % on VDD), with little margin, because
each point still feeds a single strap. Pads on the old mesh still miss on
both rails (3.79 % and 3.42 %), because the sheet of 4.1 ohm a square
spreads the current too poorly, as the floorplan note's estimate says. Only
both together leave a margin of half the limit.

Routing and timing
------------------

The detailed router ended with no violation, and sign-off's routing check
passed. The global route left 9 gcell edges over the reduced capacity, all
with free tracks, against 2 on run 15. M8 and M9 carry no signal, and the
global router found the same resources on M3 to M7 with either pitch, so
the grid takes no signal track.

The flow's own timing after extraction was -116.0 ps of setup slack, on
the scan-enable pins of the APB flops under the ``scan_en`` crossing bound
of commit ca4c3a1, which the constraints of 9208589 replace (run 18 passes
every timing item with them). Functional
``core_clk`` paths missed by 62 ps, and hold met with 8.3 ps.

The control flow of run 23, with the old pitch and the same constraints,
ended at -137.7 ps on ``core_clk``, 2.9 ps of hold and 19 overflowed edges,
all with free tracks, and the router again left no violation. The loss of
timing and the extra overflow against run 15 therefore come with the new
constraints and with the spread between runs, not with the grid. Runs 21
and 23 differ only in the M8 and M9 straps and their vias, yet their slack
after placement differed by 2 ps and after routing by 75 ps.

Not checked
-----------

* The DRC deck did not run on the new GDS. The straps keep the width and
  the via cut pitches that passed before, and the 1.1 um gap between a VDD
  and a VSS strap meets the deck's 1.0 um rule for wide M8 and M9, but the
  denser mesh has not been through the deck.
* LVS, timing sign-off and the rest of the groups did not run on run 21.
* Current density is not judged by the check, and the kit gives no limit.
* The SRAM power is the stated figures on typical-only views, and the
  activity comes from a run without cell delays, so the drops are
  estimates.
