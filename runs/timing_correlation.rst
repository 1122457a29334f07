Flow timing against sign-off
============================

Up to run 28 the flow repaired and reported timing with the router's own
timer and extraction, and these read the routed block much slower than
sign-off. On run 27's database the router's slow session put the worst
setup path at -58 ps where sign-off read +12.1 ps, and the flow's own
routed report (both corners in one session, scan_en free) gave +5.2 ps. A
repair steered by such figures buys cells where none are needed and misses
real violations where the error turns the other way.

We timed run 27's routed database with the router, one corner and one mode
a session, as sign-off does, and compared the 20 worst endpoints of each
side with sign-off's own tables. Each row changes one thing against the one
above it.

.. list-table:: Functional mode at SS on run 27's database (ps)
   :header-rows: 1

   * - Router session
     - Worst setup
     - Worst hold
     - Largest difference, 20 worst setup
     - Largest difference, 20 worst hold
   * - sign-off's parasitics, router defaults
     - -46.4
     - 17.9
     - 92.4
     - 26.9
   * - sign-off's parasitics, each gate input timed alone
     - 12.0
     - 29.9
     - 0.1
     - 0.1
   * - own extraction, via resistances as sign-off
     - 6.3
     - 29.8
     - 12.3
     - 2.0
   * - own extraction, older engine versions
     - 7.9
     - 29.2
     - 10.1
     - 1.4
   * - sign-off
     - 12.1
     - 30.0
     -
     -

Cause
-----

* The timer. By default the router times the inputs of a gate that one
  signal drives as switching together, which makes the de-precoder's AO and
  OA gates up to half again slower than sign-off's timer reads them for the
  same slew and load. OpenSTA, which sign-off runs, takes one input at a
  time. With each input timed alone on sign-off's parasitics, all 40
  endpoints agree within 0.1 ps.
* The extraction. With the same rules and the same via resistances, the
  router's extraction gives about 11 % more capacitance than OpenROAD's and
  reads the worst setup endpoints 5 to 12 ps slower (7 ps on average). Its
  options for coupling threshold, neighbour reach, context depth and
  resistance limit changed nothing, resistance from the LEF made it worse,
  and the older engine versions that it offers came within 10.1 ps, at the
  edge of the bound. Hold agrees within 2 ps.
* Derates, clock latency and the SRAM arcs were not the cause: they come
  from the same constraints in both tools, and with sign-off's parasitics
  the paths through the SRAMs agree as closely as the others.

Fix
---

* Every layout stage times each gate input alone. The setting is the
  router's own, so it lives with the tool files and the make include hands
  it to every stage.
* OpenROAD extracts the routed block as sign-off does (``flow/extract.tcl``),
  once after routing for the ECO stage and once at the end, and the router
  times each mode and corner in a session of its own on those wires
  (``flow/route_timing.tcl``, ``make route-timing``). The tool notes say
  which tool runs which step.
* ``make correlation`` compares the flow's endpoint tables with sign-off's
  after every whole sign-off run and fails where one of the 20 worst
  endpoints of a mode, corner and side differs by more than 10 ps. It was
  seen to fail on its kept bad case, an endpoint 15 ps off.
* With the flow's timing now close to sign-off's, setup repair aims at an
  explicit margin of 20 ps, 2 % of the period, for the 10 ps that the flow
  may read off sign-off and for the change from the global route's estimate
  to the routed wires. Hold repair keeps its 15 ps, and a scripted ECO on
  the routed database gives the few endpoints that end below 10 ps one delay
  cell each (``runs/scan_enable_tree.rst`` has the figures).

Result
------

Run 33 is the flow with these changes, built from a clean checkout of the
release candidate, and sign-off's slack and power checks ran on its
database. Run 32, the same flow on another checkout, gave a bit-identical
DEF. Each of the 160 endpoints compared (the 20 worst of each side, mode
and corner) agrees with sign-off within 3.2 ps, and all but one within
1.4 ps.

.. list-table:: Against run 27
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 33
   * - setup at SS, sign-off (flow)
     - +12.1 ps (+5.2 ps)
     - +18.6 ps (+21.8 ps)
   * - hold at FF, sign-off (flow)
     - +10.7 ps (+9.2 ps)
     - +10.1 ps (+10.1 ps)
   * - largest difference, flow to sign-off, 20 worst endpoints
     - 92.4 ps at SS (router's own session)
     - 3.2 ps
   * - cells (Vt mix)
     - 107,541 (SLVT 10.0 %, RVT 71.1 %)
     - 107,319 (SLVT 12.2 %, RVT 67.7 %)
   * - routed cell area, without fill
     - 15,649 um2
     - 15,713 um2
   * - setup repair buffers
     - 5,266, of them 1,559 on ``scan_en``
     - 3,524, and the 824 cells of the ``scan_en`` tree
   * - hold buffers
     - 4,961
     - 5,274 and 21 from the ECO
   * - power, sign-off's workload at TT
     - 44.39 mW
     - 44.68 mW

The setup buffers fell by a third once repair stopped chasing misses that
sign-off does not see, but area and power did not fall with them. Setup
repair now holds 20 ps in hand where it used to stop at zero on a
pessimistic reading, and it buys that margin with faster cells: SLVT rose
from 10.0 to 12.2 % of the cells, within the 32 % cap. Hold buffers rose
by about 330, a cause of which we have not traced. The net effect is 6.5 ps more setup slack at
sign-off for 0.4 % more cell area and 0.7 % more power.
