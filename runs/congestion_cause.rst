Cause of the routing overload
=============================

The global router asked for 93 to 95 % of the M2 to M7 tracks on every
placed design so far (``congestion_probe.rst``), with the vertical layers far
over and the horizontal ones not. The placement itself was not the cause.
Global placement ended near 0.55 m of wire (half-perimeter) on run 11, and
detailed placement handed on 2.29 m.

Between the two steps only the scan chains are stitched and the placement is
repaired. The stitch script meant to order the flops band by band, each
band along x, but its last sort was by the position key alone. The flops
were therefore ordered by x over the whole height of the die, and nearly
every one of the 18,000 chain links ran from one band to a random other
one, on average about a third of the die height. That is 1.7 m of vertical
wire, which is why M3, M5 and M7 filled first and why no change of density,
power grid or bank channel moved the figure.

Fix
---

The band is now the last key sorted, so it is the first in the order, and
within a band the flops alternate east and west as planned. Each core chain
now covers about two and a half bands (8.64 um each) of the die's width.

.. list-table::
   :header-rows: 1

   * - Figure (run 11 netlist, 98,210 cells)
     - Before
     - After
   * - Wire after detailed placement (HPWL)
     - 2.29 m
     - 0.61 m
   * - First global route, tracks over the reduced capacity
     - 1,172,797 on 202,257 gcell edges
     - 58,271 on 10,458 gcell edges
   * - Global route after its repair rounds
     - 938,949 tracks still over after five rounds (stopped)
     - 26 gcell edges one track over the reduced capacity, all with free
       tracks
   * - Share of the die over 100 % of what detailed routing can fill
     - not reached
     - 0.2 %
   * - Placed WNS (ps)
     - 24.6
     - 9.6

The router's usage by layer after the fix, on run 12:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - gcell edges over the reduced capacity
   * - M2 (horizontal)
     - 14.4 %
     - 0
   * - M3 (vertical)
     - 25.3 %
     - 15
   * - M4 (horizontal)
     - 25.4 %
     - 0
   * - M5 (vertical)
     - 13.9 %
     - 9
   * - M6 (horizontal)
     - 16.8 %
     - 0
   * - M7 (vertical)
     - 16.2 %
     - 2
   * - All
     - 18.9 %
     - 26

The placer's and the router's own lines are kept in
``tools/log_excerpts.rst``.

Reading the congestion map
--------------------------

After the fix, the tightest area on run 12 lies at (51.3, 205.2) to
(53.6, 207.5) um, in the bank channel at the top of the lower bank pair,
beside the pins of bank 3, where the read buses of the lower banks leave
the channel. It reaches 107 % of what detailed
routing can fill over about 2 um, and 0.2 % of the die is above 100 %. The
notch corner, which led the earlier probes, is no longer among the tight
areas. The remaining hot spots are single gcell edges on M3, M5 and M7 and
all have free tracks, so no floorplan change was made for them: the bank
channel stays at 20 um, and the starting utilization at 54 %. Detailed
routing of runs 12 and 13 ended with no violation.

Not checked
-----------

The before figures come from a scratch route of the clock-tree database
with the old chains, stopped after five repair rounds. The wider box of run
10 stays, because it was judged with the faulty chains and has not been
compared again with a taller one.
