Congestion probe after placement
================================

Routing is not part of this flow yet, but the plan asks for the congestion
map at every run, so we ran the global router on the placed design of run 7
in a scratch session, with signals on M2 to M7 and a quarter of each layer's
capacity held back. The clock tree does not exist yet, so the nine nets with
more than 300 pins (the gated clocks and the reset) were left out.

The router found 59 % of the die asking for more tracks than detailed routing
can fill, with the worst cell at 29 times its capacity near (131.1, 204.1) um
and about 356,000 edges of the routing grid short of tracks. The router's
own lines are kept in ``tools/log_excerpts.rst``.

Where it is crowded:

* The worst cells of the routing grid sit on the inner corner of the notch
  (x = 121.4 um, y = 202.4 to 206 um), where a cut cell offers 3 tracks and
  up to 189 wires ask for them. These are the nets that turn the corner
  between the upper arm and the bottom arm.
* By 50 um tiles, the west column from y = 150 to 300 um, which holds the
  four grid banks and their channel, has the most congested cells, then the
  junction below it.

What we tried, each on the same netlist:

.. list-table::
   :header-rows: 1

   * - Change
     - Share of the die over capacity
     - Placed WNS (ps)
   * - run 7 as placed (density 0.62, dense power grid)
     - 59 %
     - 7.0
   * - power grid at the first, sparser pitches
     - 58 %
     - not timed
   * - global placement density 0.52
     - 61 %
     - -31.8
   * - bank channel 32 um instead of 20 um
     - 58 %, worst cell 12 times its capacity
     - -2.5

Neither the power straps nor the placement density explain the overload, and
a wider bank channel only eases the worst cells (10 % fewer tracks over
115 %).

The router's layer report on run 9 showed where the demand lies: the
vertical layers were full and the horizontal ones were not, because the box
stood at two to one and the data flow runs down the tall west column. We
therefore tried the box at its least height, set by the soft buffer, with the
width taking the rest of the area:

.. list-table:: Usage of each layer's routing resources
   :header-rows: 1

   * - Layer
     - Box 201.42 x 403.38 um (run 9)
     - Box 234.36 x 346.68 um
   * - M2 (horizontal)
     - 56 %
     - 64 %
   * - M3 (vertical)
     - 115 %
     - 104 %
   * - M4 (horizontal)
     - 64 %
     - 72 %
   * - M5 (vertical)
     - 116 %
     - 108 %
   * - M6 (horizontal)
     - 70 %
     - 81 %
   * - M7 (vertical)
     - 135 %
     - 122 %
   * - All
     - 95 %
     - 93 %
   * - Tracks over 115 %
     - 1,618,000
     - 1,197,000
   * - Placed WNS (ps)
     - 17.5
     - 10.0

The wider box takes a quarter off the overload, so the floorplan now limits
the box to 1.4 times as tall as it is wide. The total demand is still 93 % of
the resources, which detailed routing will not absorb. The cell count, nearly
three times the plan, remains the cause, and the RTL has to shrink before
this outline can route. Open: a routed run, a wider bank channel, and
placement blockages that keep cells out of the notch corner so its wires have
tracks. The figures come from the router's report and the scratch session, and
nothing of this run changed the flow.

Later finding
-------------

The cell count was not the cause. Every probe above ran on scan chains that
the stitch had ordered by x over the whole die height, which added about
1.7 m of vertical wire. With the chains in band order the router uses 19 %
of the resources and detailed routing ends clean (``congestion_cause.rst``).
The figures above therefore judge the floorplan only under that fault.
