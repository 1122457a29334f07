Scan enable tree and the hold ECO
=================================

Up to run 28 both modes held ``scan_en`` by case analysis, so no mode timed
its net, which reaches 18,022 pins: the scan-enable pin of every scan flop
and the test enable of every clock gate. The integration notes asked the
tester to let it settle. The flow itself timed ``scan_en`` at the core
clock with the functional 500 ps budget, because it reads the functional
constraints with the port free, and repair built its tree for that.

Before
------

On run 27's routed database the net was a tree of 1,559 buffers and
inverters in 14 levels, 1,499 of them SLVT, built by timing repair for a
1 GHz budget that shifting never needs. Timed in shift mode with the case
analysis dropped, it also met a constraint fault: the crossing bounds were
written from clock to clock, so ``scan_en``, which is timed against
``core_clk``, fell under the 1 ns bound on its way to the ``pclk`` flops of
the last chain and missed it by 3.4 ns at FF::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_apb_interface.request_address[10]$_DFFE_PP_
          (rising edge-triggered flip-flop clocked by apb_clk)
                       4000.00 4215.70 v input external delay
                       1000.00 1000.00   max_delay
                               -3365.99   slack (VIOLATED)

Fix
---

* The shift-mode constraints drop the case analysis on ``scan_en``, which
  keeps the mode's 4.0 ns input budget like every other port. ``test_mode``
  stays held. The crossing exceptions now start at each clock's registers
  (``all_registers -clock``), so the port's paths into the ``pclk`` flops are
  timed against the shift clock, hold included.
* The flow gives ``scan_en`` the same budget: its shift-mode input delay and
  a 10 ns bound from the port, with both trees counted.
* With the 1 GHz budget gone, repair alone still made a poor net: 15 levels
  of RVT buffers, inverters and delay cells, with a delay cell at the root.
  ``flow/scan_enable_tree.tcl`` now builds the tree after global placement.
  It takes out what placement left on the net, splits the loads into
  groups of at most 24 by halving the longer side of their spread, puts a
  ``BUFx4`` at the centre of each group, and groups these the same way
  under 63 ``BUFx8``, 8 ``BUFx12f`` and one ``BUFx12f`` root. Every cell is
  RVT, and the tree is kept from later resizing, because repair sized it
  down for area.

Hold ECO
--------

The same runs showed the thinnest hold at FF on a dozen scan paths in the
estimator. Hold repair at the global route aims at 15 ps, and the routed
clock tree took up to 11 ps of that back, leaving 4.2 ps. Raising the
margin to 25 ps took the routed hold to 10.8 ps but added 7,600 hold
buffers (13,129 in all, 115,093 cells), because every narrow endpoint is
padded. The router's own post-route repair padded the same way (about 1,000
buffers for 12 endpoints). ``flow/eco.tcl`` instead reads the routed block
on the wires that sign-off extracts and gives each endpoint under 10 ps one
``HB2xp67`` delay cell at its pin, where its setup slack is at least 20 ps,
then routes only the touched nets: 21 cells and 42 nets in run 33.

Result
------

The figures are the flow's post-route timing of run 33, which sign-off's
slack check confirmed within 3.2 ps. The path figures are from the tree's
own report (``scan_enable_tree_slow.rpt`` and ``_fast.rpt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 33
   * - timed in shift mode
     - no (case analysis)
     - yes, 4.0 ns input budget, setup and hold at SS and FF
   * - cells on the net
     - 1,559 (1,499 SLVT)
     - 824 RVT (751 ``BUFx4``, 63 ``BUFx8``, 9 ``BUFx12f``, the port
       buffer)
   * - levels from the pin
     - 14
     - 5 with the port buffer
   * - largest fanout
     - not read
     - 24
   * - pin to scan-enable pins
     - not timed
     - 0.35 ns at SS, 0.19 ns at FF
   * - worst setup slack of its paths
     - not timed
     - 5.2 ns (SS)
   * - worst hold slack of its paths
     - not timed
     - 0.15 ns (FF)
   * - worst slack in shift mode, setup at SS and hold at FF
     - +615 ps and +10.7 ps with ``scan_en`` held
     - +703 ps and +10.1 ps with it timed
   * - hold at FF, both modes
     - +10.7 ps
     - +10.1 ps, after 21 ECO cells

The newly timed paths cost nothing in shift mode's slack. The worst
setup path there is a crossing bound at 703 ps and the worst hold a scan
path at 10.1 ps, shared with functional mode. The tree has 735 fewer
cells than the one that repair made, and its 0.35 ns at SS leaves the
tester more than 5 ns of the 10 ns shift period.
