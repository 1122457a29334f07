Integration notes
=================

Bluebottle-PUCCH is one flat hard block with two clock domains. These notes
list what the chip level has to provide and what it can rely on. Ports,
registers and reset behaviour are specified in the interface note, and the
outline, pins and power grid in the floorplan note.

Clocks and resets
-----------------

* ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each other.
  Every crossing inside the block is synchronized, so no timing relation
  between the two is needed.
* ``rst_n`` and ``presetn`` are asynchronous active-low inputs. Each is
  synchronized inside, so a reset takes effect two edges of its own clock
  after the pin falls, and only with that clock running. Either may be
  asserted alone.
* ``clk`` must be at least three times faster than ``pclk``, because the
  reset and access handshakes are specified for that ratio.

Interfaces
----------

* The RE input never stalls the front end: ``re_tready`` is high whenever
  the core is out of reset. Beats sent while the core is in reset are lost.
* A slot must be armed before the front end sends its first beat. ``ARM``
  is refused while a stream is open (``STATUS`` bit 2), so a host that arms
  late retries after that stream's ``re_tlast``, or ends it with ``CLOSE``
  if the front end lost it.
* The LLR output holds ``llr_tvalid`` until the transfer. The UCI decoder may
  hold ``llr_tready`` low for any time; the soft buffer then fills and the
  pipeline waits, while ingest goes on.
* ``irq_slot_done`` is a level from a ``pclk`` register, cleared by writing
  1 to ``IRQ_STATUS``.
* Port budgets, as constrained: RE input 400 ps, LLR output 500 ps, APB and
  interrupt 4.5 ns, test ports 500 ps in functional mode and 4.0 ns in scan
  shift. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF.

Test
----

* ``scan_en`` and ``test_mode`` must be held low in functional use. The
  functional constraints hold both low and the shift constraints hold both
  high, so no mode times a change of ``scan_en``. The tester must let it
  settle before the next clock edge, which its 100 MHz shift clock allows.
* 16 scan chains: ``scan_in[14:0]`` to ``scan_out[14:0]`` are the core
  chains on ``clk``, and ``scan_in[15]`` to ``scan_out[15]`` is the short
  chain of ``pclk`` flops. Shift at 100 MHz on both clocks with
  ``scan_en`` and ``test_mode`` high. Every stage inverts the data, since
  ASAP7's scan flop has only an inverted output.
* ``test_mode`` takes both resets straight from their pins.

Power
-----

The block's supplies are VDD and VSS on its M8 and M9 mesh. The drop
analysis assumes feed points on the M9 straps on a 100 um pitch, as from the
chip's bump array. The SRAM views are typical only, so figures that rest on
them are estimates.

Deliverables
------------

``make handoff`` builds the views from the routed database into
``build/flow/handoff/``, and ``make signoff`` builds them on its way to the
sign-off run.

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
