Routed database against sign-off
================================

Run 13 was the first routed database at the paths that sign-off reads. We
ran sign-off's timing, electrical, placement and routing checks on it
(``signoff run ... --only slack,clocks,electrical,constrained,sdc,exceptions,placement,routing,antenna``),
and three faults came out.

Functional mode met setup and hold at every corner (41 ps of setup slack at
SS, 1.3 ps of hold at FF). Placement and routing passed, routing after
22 minutes. Shift mode failed:

* The reset pins missed by up to 4.0 ns into ``apb_pready``,
  ``irq_slot_done``, ``re_tready`` and ``llr_tvalid``. The shift
  constraints bound both pins to 1 ns from the pin to anything, and the
  outputs carry a 4 ns output delay in that mode, so no layout could meet
  it.
* 589 flops missed by up to 128 ps from ``rst_n``, for the same reason as
  in functional mode before (``clock_tree.rst``): the pins' input delay took
  a reference pin, whose 300 ps of tree latency counted as data delay under
  the latency-free bound.

The electrical check found two ports that meet logic directly:
``llr_tvalid`` (driven by a NOR2) and ``presetn`` (into the first stage of
its synchronizer and a hold buffer). Every other port reaches a buffer, an
inverter or a hold buffer.

Fixes
-----

* Shift-mode constraints: the reset pins are timed against the plain clock,
  and the 1 ns bound applies at the flops' data pins only. Their paths to
  the outputs keep the mode's port budgets.
* The global routing stage gives a buffer to every port that still meets
  logic after repair. On run 14 that was exactly ``llr_tvalid`` and
  ``presetn``.
* Run 14 then routed with 0.5 ps of hold slack on the write data of bank 0,
  5 ps less than the global route had estimated, and sign-off had seen
  1.3 ps on run 13. The hold margin of repair is now 15 ps (run 15).

.. list-table::
   :header-rows: 1

   * - Figure (flow's own timing after extraction)
     - Run 13
     - Run 14
     - Run 15
   * - Setup WNS, SS (ps)
     - 32.0
     - 30.5
     - 14.7
   * - Hold WNS, SS and FF (ps)
     - 5.5
     - 0.5
     - 10.9
   * - Hold buffers (tree and global route stages)
     - 4,291
     - not kept
     - 4,600
   * - Cell area without macros (um2)
     - 15,787
     - 15,787
     - 15,911
   * - Router violations
     - 0
     - 0
     - 0
   * - SLVT / LVT / RVT share of cells
     - 9.8 / 18.5 / 71.8 %
     - not counted
     - 12.1 / 18.6 / 69.3 %

Sign-off on run 15
------------------

The same groups of sign-off then passed on run 15: slack in 36 of 36 items
and electrical in 13 of 13.

.. list-table:: Worst slack at sign-off, extracted, with the constraints' derates (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - 22.8
     - 31.1
   * - func, TT
     - 166.9
     - 20.8
   * - func, FF
     - 221.6
     - 11.5
   * - scan_shift, SS
     - 88.2
     - 31.1
   * - scan_shift, FF
     - 561.1
     - 11.5

Against run 13, the failing shift-mode items and both port buffers are
gone, and the functional hold slack at FF rose from 1.3 to 11.5 ps.

The routed netlist of run 15, with the tree, the hold and port buffers and
the fillers, was proved equal to the RTL by the flow's equivalence job
(``make eqcheck-final``), with ``scan_en`` held low. The scan shift check
passes through all 16 chains and the reset check passes on the RTL, the
synthesized and the routed netlists.

Open after run 15
-----------------

The constraint groups of the same sign-off run failed, and none of these
was worked on yet:

* ``exceptions``: the two false paths that take each clock's pairing through
  ``scan_en`` to the other clock (functional constraints) match no path by
  sign-off's reading.
* ``constrained``: sign-off finds no bound on the paths from ``scan_en``,
  timed against one clock, to the scan enables of the other clock's flops
  (96 flops of ``apb_clk``, 17,924 of ``core_clk``). Those two false paths
  removed the crossing bound there. A bound is needed that does not count
  the reference pin's tree latency as data delay, or ``scan_en`` held low
  by case analysis in functional mode, with the shift paths' hold repaired
  from the shift constraints.
* ``constrained``: ``rst_n`` and ``presetn`` have their hold check cut and
  are timed for setup against a clock. Sign-off asks an asynchronous input
  for a ``set_max_delay``, which the shift constraints now give towards the
  flops only.
* ``sdc``: in shift mode both reset pins sit 0.19 and 0.30 ns before the mean
  clock arrival, against at least 4 ns for every shift-mode input. Their
  input delay of 0 was already below that before the change to the plain
  clock.

Not checked
-----------

Sign-off was run only on the timing, electrical, placement and routing
groups (clocks passed, 16 of 16 items), not on DRC, LVS, power, IR drop or
the gate-level benches. The SRAM
views are typical only, so every slack here is an estimate.
