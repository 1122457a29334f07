Clock tree and port budgets
===========================

The first tree on run 11, on the placement with the old scan chains
(``congestion_cause.rst``), was sound: 331 to 348 ps of insertion on
core_clk, 17 ps of skew and 668 buffers. Setup repair after it still ended
at -239 ps. Every failing path started at a port whose input delay the constraints give
against the registers' mean clock arrival. The worst ran from ``scan_en`` to
``u_apb_interface.request_address[9]``: 500 ps of input delay arrived at
880 ps, the path ended at 1,208 ps, against a bound of 1,000 ps less 31 ps of
setup. The timer's lines are kept in ``tools/log_excerpts.rst``.

Once the tree is built, that input delay is taken from a reference pin, and
its 380 ps of tree latency become part of the data arrival. The paths above
cross into ``apb_clk`` and are bound by the crossing's
``set_max_delay -ignore_clock_latency``, which ignores the clock but not
this latency. The same happened to ``rst_n`` and ``presetn`` under their
own latency-free bound (``rst_n`` to ``llr_tvalid`` at -204 ps through the
test mode selection, which the case analysis does not cut once synthesis
has merged it into an OA222). Repair had already spent 18 levels of SLVT
inverters on the ``scan_en`` tree before it gave up.

Fixes in the constraints:

* ``rst_n`` and ``presetn`` are timed against the plain clock, without a
  reference pin, so their bound stays one core period from the pin.
* ``scan_en`` is also timed against ``apb_clk``, and each clock's pairing
  through ``scan_en`` to the other clock is removed, so every flop sees the
  port against its own clock.
* ``apb_penable`` drives no logic and is timed against the plain clock.
  With a reference pin the router's timer listed it as an unconstrained
  endpoint after the tree.

SRAM clocks
-----------

The SRAM clock pins are taken off before the tree and hung on the register
tree afterwards. On the leaf net of the nearest register, a 25 fF clock pin
arrived up to 170 ps after the registers that feed it, and hold repair
added 2,000 to 3,500 buffers, most of them on SRAM write data. Each SRAM now
gets a buffer of the leaf buffer's size beside its clock pin, fed from the
same net as that leaf buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree (run 11)
     - Fixed constraints and chains (run 12)
     - SRAM buffers (run 13)
   * - Setup WNS after tree and repair (ps)
     - -241.6
     - +10.6
     - +10.6
   * - Hold WNS after repair, both corners (ps)
     - +7.4
     - +5.5
     - +5.2
   * - Hold buffers at the tree stage
     - 2,166
     - 2,056
     - 1,898
   * - Latest SRAM clock pin, latest register (ps)
     - 545, 361
     - 474, 360
     - 393, 360
   * - Routed setup WNS, hold WNS (ps)
     - not routed
     - +20.3, -1.2 (four write data pins of bank 0)
     - +32.0, +5.5

Run 13 is also the clean build of the committed files, and its final
database and GDS lie where sign-off expects them.

Not checked
-----------

Skew and insertion delay here are the router's figures. On run 15 sign-off's
slack, electrical and clocks groups pass, but its constraint checks fail on
the ``scan_en`` false paths of this record (``routed_signoff.rst``).
