Integration notes
=================

Bluebottle-PUCCH is one flat hard block on ASAP7 with two clock domains and
nine SRAM macros, in an L-shaped outline. These notes give the chip level
what it needs to place, power, clock, time and test the block without
reading the RTL. The register map and the port protocols are specified in
the interface note, and the reasons behind the outline, pins and grid in the
floorplan note.

Outline
-------

* The block's bounding box is 192.24 x 346.68 um (66,646 um2) from release
  1.2 on (200.61 x 346.68 um in releases 1.0 and 1.1). Its northeast
  corner, 76.90 um wide and 173.34 um tall (0.4 W by 0.5 H), is a notch
  left for the PRACH detector's memories. The L itself is 53,317 um2. The
  notch's inner corner is at (115.344, 173.340) um from the block's
  southwest corner.
* The notch holds no rows, cells, pins, wires or straps of the block. The
  LEF abstract has no obstruction there on any layer, so the chip may place
  macros and route in it.
* The block's signals use M1 to M7. M8 and M9 carry its power mesh, and
  its supply pins are the M9 straps.

Ports
-----

Pins sit on the die edge at these positions, in um from the southwest
corner (release 1.2):

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Range
   * - ``re_*``
     - west (x = 0), M4
     - y from 219.4 to 317.3
   * - ``clk``, ``rst_n``
     - west (x = 0), M4
     - y = 120.5 and 118.5
   * - ``scan_*``, ``test_mode``
     - west (x = 0), M4
     - y from 1.2 to 110.4
   * - ``llr_*``
     - south (y = 0), M5
     - x from 116.0 to 166.0
   * - ``apb_*``, ``irq_slot_done``, ``pclk``, ``presetn``
     - east (x = 192.24), M6
     - y from 7.3 to 164.0

Inputs are assumed driven by a ``BUFx2_ASAP7_75t_R`` and outputs to load
5 fF, in both modes. Budgets are the share of the clock period that the chip
takes outside the block, counted from the mean arrival of the block's clock
tree at its registers, so the chip does not add the block's insertion delay.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Clock
     - Functional budget in and out
     - Shift budget in and out
   * - ``re_tvalid``, ``re_tdata[255:0]``, ``re_tuser[22:0]``, ``re_tlast``,
       ``re_tready``
     - west, M4, upper arm
     - ``clk``
     - 400 ps
     - 4.0 ns
   * - ``llr_tvalid``, ``llr_tdata[35:0]``, ``llr_tuser[11:0]``,
       ``llr_tlast``, ``llr_tready``
     - south, M5, between the notch line and the soft buffer
     - ``clk``
     - 500 ps
     - 4.0 ns
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``irq_slot_done``
     - east, M6, lower arm, over the soft buffer
     - ``pclk``
     - 4.5 ns
     - 4.0 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - west, M4, lower arm
     - ``clk``
     - 500 ps (idle)
     - 4.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - west, M4, lower arm
     - ``pclk``
     - 500 ps (idle)
     - 4.0 ns
   * - ``clk``, ``rst_n``
     - west, M4, at the arm junction
     - 
     - clock, asynchronous reset
     - clock, reset
   * - ``pclk``, ``presetn``
     - east, M6
     - 
     - clock, asynchronous reset
     - clock, reset

``apb_penable`` drives no logic, because an access starts on ``apb_psel``
alone. Every input meets its logic through a buffer or an inverter, and
every output is driven by one.

Clocks and resets
-----------------

* ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
  Every crossing inside the block is synchronized, so no timing relation
  between the two is needed. ``clk`` must be at least three times faster
  than ``pclk``, because the reset and access handshakes are specified for
  that ratio.
* The block's trees start at the clock pins. The SS model puts the ``clk``
  insertion at about 0.31 to 0.37 ns and the ``pclk`` insertion at about
  0.15 to 0.16 ns, and the FF model at about 0.18 to 0.23 ns and 0.10 ns.
  The Liberty models carry the exact figures for the chip's clock
  balancing.
* ``rst_n`` and ``presetn`` are asynchronous active-low inputs. Each is
  synchronized inside, so a reset takes effect two edges of its own clock
  after the pin falls, and only with that clock running. Either may be
  asserted alone, and each must reach its synchronizer within one core
  period.

Interfaces
----------

* The RE input never stalls the front end: ``re_tready`` is high whenever
  the core is out of reset. Beats sent while the core is in reset are lost.
* A slot must be armed before the front end sends its first beat. ``ARM``
  is refused while a stream is open (``STATUS`` bit 2), so a host that arms
  late retries after that stream's ``re_tlast``, or ends it with ``CLOSE``
  if the front end lost it.
* The LLR output holds ``llr_tvalid`` until the transfer. The UCI decoder may
  hold ``llr_tready`` low for any time. The soft buffer then fills and the
  pipeline waits, while ingest goes on.
* ``irq_slot_done`` is a level from a ``pclk`` register, cleared by writing
  1 to ``IRQ_STATUS``.

Test
----

* ``scan_en`` and ``test_mode`` must be held low in functional use, and the
  functional constraints hold them so.
* 16 scan chains: ``scan_in[14:0]`` to ``scan_out[14:0]`` are the core
  chains on ``clk``, 1,174 or 1,175 flops each with the spare flops, and ``scan_in[15]`` to
  ``scan_out[15]`` is the chain of the 95 ``pclk`` flops. No chain mixes
  clocks, so no lockup latch is needed. Every stage inverts the data, since
  ASAP7's scan flop has only an inverted output.
* Shift at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high.
  ``test_mode`` takes both resets straight from their pins and stays high
  for the whole test.
* ``scan_en`` is timed in shift mode like any other input: it may change up
  to 4.0 ns after the clock edge and must hold at least until the edge
  (0 ns), at SS and FF, against both clocks. Inside, a buffer tree of four
  levels takes it to 17,728 scan-enable and clock-gate test-enable pins in
  about 0.35 ns at SS and 0.19 ns at FF, and every such path has more than
  5 ns of setup slack and 0.14 ns of hold slack at that budget. The tester
  needs no settling time beyond the budget.

Spare cells
-----------

* The layout holds 106 groups of spare cells, 2,756 cells in all, so
  that a logic fix after tape-out changes only metal and via layers. Each
  group has two RVT and one LVT ``INVx2``, ``NAND2x1`` and ``NOR2x1``, one
  RVT and one LVT ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OAI22x1``,
  ``AO32x1``, ``XOR2x1`` and ``BUFx4f``, two ``SDFHx1`` scan flops and a
  ``TIELOx1`` that ties every spare input. Every standard cell lies within
  25 um of a group, and the control registers, the descriptor lookup and
  the slot sequencer have groups of their own. The floorplan note keeps the
  map and the rules.
* The spare flops are on the core clock tree and the ``scan_en`` tree and
  sit inside the core chains, never at a chain's end, so a fix that uses
  one changes no chain length, scan hop or ``scan_out`` path. A fix rewires
  only a flop's ``D`` and the functional loads of its ``QN``.
* Release 1.3 made one such ECO, the descriptor staging rule of the
  interface note, with one flop and five gates of two groups near the
  control registers. The RTL now holds that rule, so the layout and every
  view below come from the routed block itself, and all spare groups are
  free again.

Power
-----

* The supplies are ``VDD`` and ``VSS``, 0.7 V nominal (0.63 V at SS). The
  block's supply pins are its vertical M9 straps, 1.6 um wide, with
  ``VDD`` and ``VSS`` alternating so that each net repeats every 5.4 um.
  M8 below them carries the same mesh. The chip connects to the M9 straps
  from above.
* Sign-off fed the mesh from bumps on a 100 um grid for each rail, with
  ``VSS`` 50 um north of ``VDD``, each bump on a 20 um pad over the straps,
  and judged the static drop at 3 % per rail. The figure is the block's own
  drop, so the chip's share of the same 3 % comes on top, and a chip with
  sparser bumps must recompute it.
* The SRAM power in the drop analysis is the stated figures (4 mW per
  256x256 bank, 3 mW for the soft buffer, 1.5 mW for each of the others) on
  typical-only views, so the drop figures are estimates.

Estimates
---------

The SRAM views have a typical corner only. Sign-off derates their arcs by
10 % at both corners, twice the cells' 5 %, but every path that starts or
ends at an SRAM, and the Liberty models' arcs through them, rest on those
views and are estimates, as are the block's power and drop figures.

Leakage
-------

The routed block's cells were raised to the highest threshold flavor that
their paths allow, so 82.7 % of them are RVT, 12.4 % LVT and 4.8 % SLVT,
the spares included. ``make leakage`` gives the standard cells' leakage as
546 uW at SS (0.63 V, 100 C), 72 uW at TT and 45 uW at FF, from OpenROAD's
power report with its default activity, about 18 uW of it at SS in the
spare cells. The kit models no leakage for tap and filler cells. The
SRAMs' typical view gives 128.9 uW for each of the nine at every corner,
1,160 uW in all, which is an estimate like the rest of their power.

Deliverables
------------

``make handoff`` builds the views from the release's routed database into
``build/flow/handoff/``, and ``make signoff`` builds them on its
way to the sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``bluebottle_pucch.gds``
     - the merged layout. The SRAM cells are empty, because the kit has no
       layout for them
   * - ``bluebottle_pucch.lef``
     - abstract of the block. Its size is the L's bounding box, and its
       pins and obstructions lie in the L only, so the notch is free for
       the chip's macros. The abstract writer blocks the notch on every
       layer, so ``scripts/lef_notch.py`` cuts its obstructions back to
       the L and stops on any pin shape there
   * - ``bluebottle_pucch.v``
     - the routed netlist without tap and filler cells
   * - ``bluebottle_pucch.spef``
     - parasitics extracted from the routed layout. ASAP7 has one set of
       extraction rules, so the file serves both corners
   * - ``bluebottle_pucch_slow.lib``, ``bluebottle_pucch_fast.lib``
     - timing models at SS and FF in functional mode, each written in a
       session with only its own corner loaded
   * - ``bluebottle_pucch_func.sdc``, ``bluebottle_pucch_scan_shift.sdc``
     - both modes' constraints with the port budgets resolved against the
       routed tree's mean arrival (``-reference_pin`` on a register's clock
       pin)
   * - ``vt_counts.txt``
     - final cell counts by threshold voltage

The models are written from constraints without the input driving cell, so
the chip level adds its own driver. They leave out the block's internal
paths, which the block's own sign-off covers. Paths through the SRAMs rest
on typical-only views, so their figures in the models are estimates. No
chip-level timing or placement has read the views yet.
