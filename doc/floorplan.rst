Floorplan, power grid and clocking
==================================

The block is an L: a bounding box W x H with a northeast notch 0.4 W wide and
0.5 H tall, which is left to the PRACH detector's memories. The notch is no
part of the die, so it holds no rows, pins, cells or wires of ours. The
macros set the shape and the synthesized cells set the size. Everything
below is computed by ``flow/floorplan.tcl`` from the current netlist, and
``scripts/check_floorplan.py`` holds the placed design to it.

Outline
-------

The area of the L follows from the starting utilization of 54 %, counted as
standard cells plus macros over the area of the L:

* L = (A_cells + A_macros) / 0.54, with A_macros = 16,345 um2 for the nine
  SRAMs.
* The notch takes 0.4 x 0.5 = 20 % of the box, so the box is L / 0.8.
* The height is sqrt(1.4 x box), which makes the box 1.4 times as tall as
  it is wide, but it may not drop below 346.68 um. The soft buffer
  (166.60 um) stands upright in the bottom arm with a 2.16 um keep-out and a
  1.08 um core margin at each end, so 0.5 H >= 166.60 + 2 x 2.16 + 2 x 1.08
  = 173.08 um. H is rounded up to a multiple of 0.54 um, so the notch edge
  falls on a row boundary. A box of two to one left the vertical routing
  layers full while the horizontal ones were not
  (``runs/congestion_probe.rst``), so the box is kept as wide as the soft
  buffer allows.
* The width is box / H, but at least 158.3 um. The west column (0.6 W) must
  hold two bank widths (2 x 33.25 um), the 20 um channel between their pin
  edges, two keep-outs and the core margin, 93 um in all, and we require
  95 um. W is rounded up to a multiple of 0.27 um, so the notch line falls
  on the site grid.

.. list-table:: Outline frozen at RTL freeze
   :header-rows: 1

   * - Figure
     - Release 1.2 (commit fbb3ab2)
     - Release 1.0 and 1.1 (commit 373a942)
   * - Cells from synthesis (one antenna lane)
     - 85,901 (12,444 um2 by their LEF sizes)
     - 97,111 (13,676 um2)
   * - L (die) area
     - 53,317 um2
     - 55,638 um2
   * - Box W x H
     - 192.24 x 346.68 um (66,646 um2)
     - 200.61 x 346.68 um (69,547 um2)
   * - Notch
     - 76.90 x 173.34 um
     - 80.24 x 173.34 um
   * - Core margin
     - 1.08 um (four rows)
     - 1.08 um
   * - Core area of the L
     - 52,157 um2
     - 54,460 um2

The RTL came out at about twice the planned 50,000 cells, so the box is
wider than the 160 x 345 um of the plan, while the soft buffer still sets
the height. The sweep engine of release 1.2 took 11,210 cells off the
synthesized block, so the width fell by 8.4 um at the same height. The box
is then 1.80 times as tall as it is wide, against 1.73, and still well short
of the two-to-one shape that filled the vertical layers. The script sized
the outline from every synthesis up to each RTL freeze. It takes the frozen
box from the flow settings and only logs the size that the present netlist
would give.

We checked each placement rule of the next sections against the narrower
box rather than keep them by habit. The west column (0.6 W) is 113.2 um of
core, and the two bank pairs with their channel and keep-outs end at
91.9 um, which leaves 22 um east of the banks for the channel's read
multiplexer and the combiner's feed, against 27 um before. The bottom arm
east of the notch line keeps 51.2 um between the notch line and the soft
buffer's keep-out for the de-precoder, the demapper, ``llr_output`` and the
APB logic, against 54.5 um. The de-precoder pair still straddles the notch
line, so the sample stream turns the corner once, and the LLR pins still
span the arm below ``llr_output``. The global route on this outline (runs
40 and 41) found 10 gcell edges over the reduced capacity, all with free
tracks, where release 1.1 had 20. They lie on M3 and M5 in the bank
channel, beside the lower pair and where it meets the upper pair, as
before, and the notch corner shows none, so the arrangement stands
unchanged.

Macros
------

Every macro has its pins on one vertical edge, on M4, so no macro is turned
by 90 degrees. Mirroring about the vertical axis (MY) turns the pins to face
east. Macros are found by their cell and a part of their instance name, and
placed relative to the core edges.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Orientation
     - Place
   * - grid banks 0 and 2
     - ``fakeram7_256x256``
     - MY
     - west edge of the column, pins east into the channel
   * - grid banks 1 and 3
     - ``fakeram7_256x256``
     - R0
     - 20 um east of banks 0 and 2, pins west into the channel
   * - ``u_descriptor_ram``
     - ``fakeram_256x64``
     - R0
     - north end of the column against the notch edge, pins west to the
       ingest logic
   * - ``u_estimate_ram``
     - ``fakeram7_128x64``
     - MY
     - below bank 2, pins east to the estimator and combiner
   * - ``u_deprecoder_ram0``
     - ``fakeram7_128x64``
     - MY
     - west of the notch line, at the height of the estimate SRAM
   * - ``u_deprecoder_ram1``
     - ``fakeram7_128x64``
     - R0
     - east of the notch line, 12 um from ``u_deprecoder_ram0``
   * - ``u_soft_buffer_ram``
     - ``fakeram7_2048x39``
     - R0
     - upright against the east edge of the bottom arm, pins west

The two bank pairs are stacked below a band at the top of the column that
holds the ingest pipeline and the descriptor SRAM (the SRAM height plus three
keep-outs). RE beats enter the column from the west edge and reach the
channel from its north end. The channel holds the read multiplexer and the
write data registers, and the read data leave at its south end towards the
estimator and the combiner, which sit at the arm junction. The de-precoder
pair straddles the notch line, so the combiner's sample stream turns the
corner once and the de-precoder output runs east along the bottom arm to the
demapper, the soft buffer and ``llr_output``.

Keep-outs and blockages
-----------------------

* Each macro has a keep-out of 2.16 um (eight rows). The rows are cut there,
  and a hard placement blockage over the same box keeps global placement out
  too, because it does not see cut rows.
* The notch has a hard blockage as well, since global placement works on the
  bounding box.
* Soft blockages cover both mouths of the bank channel and the mouth of the
  de-precoder channel, where the read buses and the sample stream leave.
* Tap cells are placed every 25 um, within the kit's 30 um rule.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Range
   * - ``re_*``
     - west
     - M4
     - upper arm (y >= 0.5 H)
   * - ``llr_*``
     - south
     - M5
     - from the notch line to the soft buffer
   * - ``apb_*``, ``irq_slot_done``, ``pclk``, ``presetn``
     - east
     - M6
     - evenly along the soft buffer, over the macro
   * - ``scan_*``, ``test_mode``
     - west
     - M4
     - lower part, below the clock pin
   * - ``clk``, ``rst_n``
     - west
     - M4
     - at the arm junction, just below the bank stack

The APB pins use M6 because the soft buffer blocks only M1 to M4, so the
APB nets cross the macro to the APB logic west of it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the cell rows
     - 0.018
     - 0.54
   * - M5
     - straps, vertical
     - 0.12
     - 5.4
   * - M6
     - straps, horizontal
     - 0.288
     - 5.4
   * - M7
     - straps, vertical
     - 0.544
     - 10.8
   * - M8, M9
     - power mesh and the block's supply pins on M9
     - 1.6
     - 5.4
   * - M5 over macros
     - macro grid across the SRAMs' M4 supply stripes
     - 0.12
     - 4.32

Signals use M1 to M7, and M8 and M9 carry power only. Vias between M6 and M7
are cut at a 0.078 um pitch and between M8 and M9 at 0.114 um, because the
default cut arrays break the kit's via spacing rules there. The macro grid
has a keep-out of 0.54 um, narrower than the row keep-out, so the core straps
reach the last rows beside each macro.

The chip feeds the block from its bump array. Each rail has a bump on a
100 um square grid, with the VSS bumps 50 um north of the VDD bumps, so five
VDD and four VSS bumps fall on the L and the rest land in the notch. A bump
stands on a pad, and the pad reaches every M9 strap of its net below it
through its own vias, so the current enters the mesh over the pad's whole
area and not at one point. We model the pad as a 20 um square. Bumps at a
50 um spacing are usually about half that spacing across, so the model errs
on the small side. The sign-off configuration feeds each bump at every
crossing of its net's M8 and M9 straps under the pad, which gives 16 points
a bump (12 for the VSS bump at (50, 200) um, where only three M8 straps fall
under the pad).

We sized the mesh for the 3 % static drop per rail, which sign-off judges at
the typical corner, so 21 mV of 0.7 V. The workload draws 44.8 mW there, and
the SRAMs take 32.9 mW of it (25 mW of stated figures and 7.9 mW of their
own Liberty power). About 64 mA flows in each rail, 13 mA a VDD bump on
average, and the busiest VDD bump, at (50, 250) um in the west arm, carries
about 19 mA. The descriptor SRAM is the densest load (3.4 mW on 700 um2) and
sits in the far corner of the west arm, about 95 um from the nearest VDD
bump.

M8 and M9 have 0.40 ohm a square at sign-off. Straps of 1.6 um every p um
act in each direction as a sheet of 0.40 p / 1.6 ohm a square. Current
leaving a pad of radius a spreads through such a sheet with a resistance of
about R ln(r / a) / 2 pi out to radius r. With a = 11 um for the 20 um pad
and r = 50 um, half the bump spacing, the busiest bump loses about 19 mV in
the mesh alone at the first pitch of 16.2 um (4.1 ohm a square) and about
6 mV at 5.4 um (1.35 ohm a square), which is the pitch we use. It cannot go
much lower with 1.6 um straps, because the kit wants 1.0 um between straps
that wide (1.1 um is left) and allows no M8 or M9 wider than 2.0 um. The
mesh takes 59 % of M8 and of M9.

The straps below M8 were set on the placed design
(``runs/power_grid_pitch.rst``). They take 4 % of the M5 tracks, 11 % of M6
and 10 % of M7. Little of the drop lies there now, because the best pins at
sign-off drop less than 0.5 mV and the descriptor SRAM sits only about 2 mV
below the cells beside it.

.. list-table:: Static drop at sign-off (run 21)
   :header-rows: 1

   * - Rail
     - Worst (mV)
     - Worst (% of 0.7 V)
     - Median pin (mV)
     - Worst place
   * - VDD
     - 10.5
     - 1.50
     - 2.1
     - descriptor SRAM
   * - VSS
     - 7.5
     - 1.07
     - 3.1
     - descriptor SRAM

On release 1.2's narrower outline the same mesh and bumps give 10.3 mV
(1.48 %) on VDD and 6.8 mV (0.97 %) on VSS, again at the descriptor SRAM,
with 43.7 mW in the workload (run 44).

The worst drop is also within 3 % of the slow corner's 0.63 V (18.9 mV),
though the power at that corner was not analysed. The SRAM power is the
stated figures on typical-only views, so these drops are estimates. The
steps from the first grid are in ``runs/ir_drop.rst``.

Scan chains
-----------

After the power grid, every ``DFFHQNx1`` becomes the ``SDFHx1`` of its own
Vt flavor under the same name, with ``SE`` on ``scan_en``. The first stages of
the two reset synchronizers stay plain. Repair after placement may upsize
scan flops.

The chains are stitched after global placement. Flops are ordered along a
serpentine of 8.64 um bands from the southwest corner, band by band and
alternately east and west within a band, and the order is cut into 15 core
chains whose lengths differ by one flop at most (1,174 or 1,175 flops with
the 212 spare flops of release 1.4). Each core chain then covers about two
and a half bands. The 95 flops of ``pclk`` form chain 15 alone, so
no chain mixes clocks and no lockup latch is needed. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and because ``SDFHx1`` has only an
inverting output, the value inverts at every flop of a chain.

In functional mode ``scan_out`` shows the last flop of each chain, so that
flop must be known after reset. The stitch therefore ends every chain on a
flop whose data input is constant while the synchronized resets are
asserted and ``scan_en`` is low, and whose inputs come only from ports, the
reset synchronizers and other such flops, so that it stays known after
release. About 1,000 of the 17,500 flops are reset this way, and 330 meet
the second condition. Spare flops, whose data input is tied low, are left
out, so that a fix that gives one a function cannot reach ``scan_out``. The one nearest to the chain's ``scan_out`` pin, in
any chain of the same clock, trades places with the last flop, so the
functional output path is short and only the link into the end flop, timed
at the shift clock, is long. Every core chain now ends 38 to 76 um from its
pin. Up to release 1.1 the stitch took the flop nearest to the chain's end,
and on the narrower outline of release 1.2 chains 13 and 14 then ended
294 um from their pins, so ``scan_out[14]`` read 98.3 ps of setup slack at
SS against release 1.1's 161.5 ps (run 41). No cell is added and the chain
lengths stay as they were.

The stage writes ``scan_chains.txt`` with one line a chain: its number, its
length, and its first and last flop, named as in the database, with bus
brackets escaped.

Scan enable
-----------

``scan_en`` enters on the west edge and reaches 17,728 pins with the
spare flops of release 1.4 (17,723 in release 1.3, 17,515 in release 1.2,
18,022 in releases 1.0 and 1.1): the ``SE`` pin
of every scan flop and the test enable of every clock gate. Left to repair,
its net became a chain of up to 15 levels of mixed buffers, inverters and
delay cells. ``flow/scan_enable_tree.tcl`` builds it instead, after global
placement and before any repair:

* Whatever buffers placement left on the net are taken out, so every load
  hangs on the port net. A load behind an odd number of inverters stops the
  flow.
* The loads are split into groups of at most 24 by halving the longer side
  of their spread each time, and a ``BUFx4`` sits at the centre of each
  group. The 739 leaf buffers (730 in release 1.2, 751 before) are grouped the same
  way in twelves under 62 ``BUFx8``, those in eights under 8 ``BUFx12f``, and these under one
  ``BUFx12f`` root, which the port buffer drives.
* Every buffer is RVT, because shifting runs at 100 MHz. Repair would size
  the tree down for area, down to a delay cell at the root, so the tree's
  cells and nets are kept from it.

The tree adds about 0.35 ns from the pin to the scan-enable pins at SS and
0.19 ns at FF, and the largest slew at a scan-enable pin is about 0.15 ns
at SS. Shift mode times its paths against the 4 ns input budget
(``runs/scan_enable_tree.rst``).

Spare cells
-----------

A logic fix after tape-out must change only metal and via layers, so the
base holds spare cells for it. They are placed by ``flow/spare_cells.tcl``
after the first global placement and before the chains are stitched. Every
group is one row of 26 cells, 11.50 um long (3.1 um2):

* the functions that the netlist uses most, counted in the placed netlist of
  release 1.3 (19,815 inverters, 10,043 AO32, 3,654 OAI22, 3,368 AND2,
  2,989 OR2, 2,800 AO21, 1,952 NOR2, 1,952 buffers, 1,536 XOR2 and 1,161
  NAND2 gates): two RVT and one LVT each of ``INVx2``, ``NAND2x1`` and
  ``NOR2x1``, and one RVT and one LVT each of ``AND2x2``, ``OR2x2``,
  ``AO21x1``, ``OAI22x1``, ``AO32x1``, ``XOR2x1`` and the mid-drive
  ``BUFx4f``. The Vt of a cell is a base layer, so a fix can only choose
  among the flavors that are already there. Full adders and the AO331 kind
  are left out, because a fix seldom needs them and they can be built from
  the others;
* two ``SDFHx1_ASAP7_75t_R``, the design's own flop;
* one ``TIELOx1`` whose net ties every gate input and both flops' ``D``.

Groups stand on a square grid of 22 um over the core. Where the grid is
complete the farthest point from a group is at the centre of a square, 22 um
away (Manhattan), which leaves 3 um of the 25 um reach for legalization to
move a cell. A point may move up to 10 um to find a free run of sites, one
that no macro keep-out, blockage, tap or other group overlaps, and of the
runs in reach the one that covers the least placed cell area is taken. A
point with no such run, inside a macro for instance, is dropped, and groups
are then added at the worst-served placed cells until every cell lies within
22 um of a group. The control registers, the ingest's descriptor lookup and
the slot sequencer, where control fixes land, get three, two and two more
groups 6 um around the centroid of their registers. The metal-only ECO of
release 1.3 took one flop and five gates near the control registers, so
each of those three groups could carry such a fix alone.

On the release 1.4 placement (run 50) this gives 106 groups: 80 on the
grid (32 points dropped), 7 around the three units and 19 for reach. They
hold 2,756 cells and 329 um2, 2.40 % of the standard-cell area, and the
farthest placed cell is 22.1 um from a group. By the cells' Liberty
leakage they add about 18.1 uW at SS, 1.78 uW at TT and 1.00 uW at FF. The groups are fixed, the
gates, ties and tie nets are kept from repair, and the leakage recovery
leaves every spare as built. The flops stay free of that mark, because the
tree builder and hold repair must connect their clock and scan pins.
``spare_groups.txt`` beside the placed design lists each group with its
place and the reason for it, and ``make check-floorplan`` holds the placed
design to it.

Each spare flop is clocked from ``core_clk``'s tree, has its ``SE`` on the
``scan_en`` tree and is stitched into a core chain like any other flop, so
its scan hop is hold-repaired by the base flow. A spare flop never ends a
chain. An ECO then rewires only ``D`` and the functional loads of ``QN``,
and chain lengths and scan hops stay as they were.

Clocking
--------

``clk`` enters on the west edge just below the bank stack, at the arm
junction beside the estimator and the combiner, which hold most of the
registers. With the current outline the pin is at y = 120 um, about 32 um
below the centroid of the L (85, 152 um), so the root of the tree can sit
near the centroid about 90 um from the pin. No corner of the L is more than
about 215 um from there. ``pclk`` enters on the east edge beside the APB pins
and reaches only the APB interface next to them.

The tree is built after detailed placement from ``BUFx4``, ``BUFx8`` and
``BUFx12`` cells of the LVT flavor, with a ``BUFx12`` root, and is estimated
with M5's wire values, because it is routed on M4 and above. The builder
balances the branches behind the eleven unit clock gates against the free
ones, with a skew limit of 40 ps.

.. list-table:: Tree after placement (runs 13 to 15)
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion delay (ps)
     - Skew (ps)
     - Buffers
   * - ``core_clk``
     - 17,915
     - 335 to 349
     - 15
     - 505, and 9 for the SRAMs
   * - ``apb_clk``
     - 96
     - 207 to 208
     - 1
     - 22

The SRAM clock pins are taken off before the tree is built. Otherwise the
builder gives the macros a tree of their own, clocked well ahead of their
registers, and every SRAM input then needs hold buffers. After the tree,
each SRAM gets a buffer beside its clock pin, of the size of the leaf buffer
that drives the register nearest to the pin and fed from the same net, so
the SRAM is clocked with its neighbours. Each SRAM stays behind the clock
gate of its own unit.

The constraints are read again once the tree is built, so port budgets
count from the mean clock arrival of the registers. Setup is then repaired
at the slow corner and hold at the slow and fast corners together, first
on placement estimates and again on global routes. Setup repair aims at
20 ps, 2 % of the period, which covers the 10 ps that the flow's timing may
differ from sign-off's and the change from the global route's estimate to
the routed wires. The hold margin is 15 ps, because the routed hold slack
came out about 5 ps below the global route's estimate on the SRAM write
data. Hold repair pads only the endpoints under the margin. By default the
layout tool also pads endpoints that already meet it, which left a median
of 42 ps of fast-corner slack through release 1.0's 5,295 hold cells
(``runs/hold_cells.rst``). Ports that still meet logic directly after
repair get a buffer, and their nets a slew repair, before the last global
route.

The routed clock tree and the last routes take some of the hold margin
back. A scripted ECO on the routed database (``flow/eco.tcl``) therefore
times the block at SS, TT and FF on the wires that sign-off extracts and
gives every endpoint under 31, 21.5 and 11 ps of hold one ``HB2xp67`` delay
cell at its pin, where its setup slack is at least 20 ps. These targets are
release 1.0's sign-off figures with a guard, so that no hold item falls
below them. Other loads of the same net within 5 ps of their target share
the cell, because padding one load alone speeds up the rest. Every other
cell is locked while the delay cells are placed, and only the nets that
changed are routed again. The flow's post-route timing is read in one
session per mode and corner on the same extracted wires, and agrees with
sign-off within a few picoseconds (``runs/timing_correlation.rst``).

The flow judges timing after placement with ideal clocks, 30 ps of setup
uncertainty and the 5 % derates of the constraints, so the placed slack
already carries the margin that the tree will use.

Routing
-------

Signals route on M2 to M7, clock nets on M4 to M7, and M8 and M9 carry only
power. The global router holds back a quarter of every layer's tracks. The
routing stage routes globally once more without accepting congestion before
detailed routing, so any overflow stops the flow there. On run 15 the
global route used 18.8 % of the resources, with two gcell edges over the
reduced capacity and none over the real one. The tightest area, in the bank
channel between the two bank pairs, reached 105 % of what detailed routing
can fill, and detailed routing ended with no violation
(``runs/congestion_cause.rst``). Antennas are checked after routing, and
the kit's LEF has no antenna rules. The gaps in the rows are then filled
with plain filler cells of all three flavors.

Leakage recovery
----------------

Synthesis and timing repair use SLVT and LVT cells wherever they are fast
enough to close a path, and nothing later takes them back, although most
paths keep 40 ps or more at SS. SLVT cells leak about six times as much as
LVT at SS and LVT about seven times as much as RVT, and SS at 100 C is
where the SoC's leakage budget is set. The last stage
(``flow/vt_recovery.tcl``) therefore swaps cells on the routed database to
a higher-Vt flavor of the same cell, which shares its outline and every pin
shape, so no wire moves. The stage checks that for each pair of masters.

The stage reads the ECO's database with the wires that OpenROAD extracted
from it and times both modes at SS, TT and FF, each pair in a scene of its
own. Each step raises a cell by one flavor, SLVT to LVT first, since at SS
that saves about ten times as much leakage per picosecond as LVT to RVT.
A round swaps every cell whose setup slack at SS covers the floor and a
multiple of the swap's delay, in the order of leakage saved per
picosecond, and then takes swaps back until every endpoint is on its
floor again. The multiple falls from 4 to 2 to 1 over three rounds of each
step.

* Setup. No cell is swapped on a path under 30 ps at SS, the 20 ps setup
  margin plus the 10 ps by which the flow may read off sign-off.
* Hold. A higher-Vt cell has less input capacitance, so its driver speeds
  up and paths that share the driver lose hold. Every endpoint keeps 15 ps
  at each corner and mode, or its own slack where that is less.
* Items. Each scene's floors are raised to its starting worst slack, plus
  10 ps for setup, the most by which the flow may read a path better than
  sign-off, and 0.5 ps for hold, where the two agree within 0.1 ps. Register
  and output-port endpoints have floors of their own, as sign-off gives
  them items of their own, so no worst-slack item gets worse.
* Reset paths. Sign-off's timer keeps the arc from each reset pin through
  its synchronizer's bypass cell, although ``test_mode`` masks it, and
  carries that arc's slow transition into the reset tree. The flow's timer
  drops the arc and reads the paths behind the bypass about 11 ps better,
  so their endpoints' setup floors are 11 ps higher.
* Cells left as built: the clock tree with the SRAM clock buffers and the
  clock gates, the ``scan_en`` tree, every flop (each flavor loads the
  clock pin differently, so a swap would move the leaf's arrival), and
  every cell in the fan-in or fan-out of an SRAM pin within 100 ps of its
  check, since the SRAM views are typical only and their checks take no
  derate.
* No cell is swapped into the RVT XOR and XNOR cells, whose fast-corner
  library has an arc that the other corners lack and that a session of
  several corners drops.

A swap that breaks a floor is found from the missing endpoint's path: the
swaps of the round on the path, on the loads of its nets and on the flops
of its clock leaves are taken back, the least leakage saved per picosecond
first.

The hold repair change that preceded the first recovery (run 35) placed
the block anew and left four of sign-off's worst setup items 0.01 to
0.25 ps under release 1.0's, on paths that the recovery does not slow. So
after the recovery, each scene's worst setup slack is compared with
release 1.0's sign-off item for that mode and corner plus a 2 ps guard,
since the stage's timer read the fast corner's ``llr_tready`` path 1.4 ps
better than sign-off in run 37. Under that, the worst path's cells go one
flavor down, the largest estimated gain first. A swap is kept only if it
gains the endpoint something and breaks no floor, because a faster flavor
has larger input pins and slows its driver's other loads.

The gaps are filled again afterwards, because fillers take the implant of
their neighbours. The block is then extracted once more for the
hand-off views, and the post-route timing and sign-off read it as before.
