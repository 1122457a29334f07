First whole sign-off
====================

This is the first run of the sign-off command on the routed block, with
every group and both modes. It judged the layout that the flow built from
commit a48d183 (one antenna lane, 109,383 standard cells in the routed
netlist with fillers and taps). The layout was copied out of the flow's folder
before the next flow run could replace it, and the command ran from a clean
export of that commit with this change's configuration, on 4 jobs.

Function, equivalence and most of the layout are clean. The eight bench
runs, coverage, equivalence with the synthesized netlist and with the RTL,
structure, placement, macros, the supply grid, routing, LVS, power, clocks
and sdc all pass, and setup and hold pass in functional mode at SS, TT and
FF. Seven checks fail (crossings, electrical, slack, ir, gatesim, exceptions
and constrained). DRC and mutants had not finished after 75 minutes, so
the run had printed no verdict when this record was written. It can only
be FAIL, because the misses below are real.

Configuration
-------------

* The crossings are the ones the RTL contains. The APB request and
  acknowledge, and the slot-done request and acknowledge, are levels into
  two-flop synchronizers. The access held in ``pclk`` flops (address, write
  flag, write data) is qualified by the synchronized request, and the
  response held in ``clk`` flops by the synchronized acknowledge. Each
  domain's synchronized reset enters the other through a synchronizer.
* Each reset pin has a reset entry in functional mode. The test-mode bypass
  of both pins has its own entry in scan shift.
* ``apb_penable`` is allowed as an unread input, because an access starts on
  ``apb_psel`` and no response can come before the second access cycle.
* Power comes from the workload run. The drop is fed at VDD and VSS points
  on the M9 straps, each rail on a 100 um square grid with VSS 50 um north
  of VDD. That gives 5 VDD and 4 VSS points in the L.

A first run of the crossings check alone, with no entries, found 3,237
crossings. With the entries above, every crossing but those of ``rst_n``
passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, size, structure
     - pass
     - one unread input listed (``apb_penable``)
   * - bench, coverage
     - pass
     - 12 of 12 and 3 of 3 items
   * - equiv, rtl
     - pass
     - 1,555 of 55,646 RTL compare points rest on random cycles
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - SRAMs are black boxes in LVS
   * - clocks, sdc
     - pass
     - 16 of 16 and 21 of 21 items
   * - power
     - pass
     - SRAM power is the assumed figures, so an estimate
   * - slack, functional mode
     - pass
     - setup and hold at SS, TT and FF
   * - slack, scan shift
     - fail
     - -127.7 ps setup at SS, 589 of 37,314 endpoints. -3,997 ps to outputs
   * - crossings
     - fail
     - ``rst_n`` reaches 3,067 flops and gate enables past its synchronizer
   * - electrical
     - fail
     - ``llr_tvalid`` and ``presetn`` have no port buffer
   * - ir
     - fail
     - VDD 8.48 % (59.4 mV), VSS 5.35 % (37.4 mV), limit 3 %
   * - gatesim
     - fail
     - 6 of 16 items, every miss from the all-ones start
   * - exceptions
     - fail
     - 2 of 17 exceptions match no path
   * - constrained
     - fail
     - 96 and 17,924 scan-enable pins cross clocks with no bound
   * - drc, mutants
     - not finished
     - see below
   * - antenna, frozen, rebuilt
     - N/A
     - no antenna rules in the kit, nothing frozen or rebuilt

Misses
------

**Reset crossing.** Synthesis merged the test-mode selection in the core's
reset synchronizer into an OA222 gate with a consensus term, so ``rst_n``
stays on one of its inputs. The case analysis on ``test_mode`` does not cut
that input, and the check sees the raw pin reach every core flop. The fix
is a mux that synthesis keeps as it is. The APB reset is built differently
and passes.

**Scan-shift timing.** The shift constraints time both reset pins from the
registers' mean clock arrival, so after the tree 322 ps of insertion counts
as data under the 1 ns bound that ignores clock latency. The worst flop
misses by 127.7 ps, with 787 ps of real path. The same bound also covers
the test-mode paths from the pins to ``apb_pready``, ``irq_slot_done``,
``re_tready`` and ``llr_tvalid``, which carry 4 ns of output delay and can
never meet it. Functional mode had the first fault and its constraints were
mended. Shift needs the same change, and a bound that ends at the flops.

**Scan enable across clocks.** ``scan_en`` has an input delay against both
clocks, and the two false paths that take each clock's pairing through it
to the other clock match no path in any mode. The constrained check still
finds the scan-enable pins of each domain reached from the other clock's
input delay with no bound (96 ``apb_clk`` pins, 17,924 ``core_clk`` pins).
The constraints' owner has to give ``scan_en`` one bounded treatment as a
crossing instead.

**Port buffers.** ``llr_tvalid`` and ``presetn`` connect to logic with no
buffer between them and the pin.

**Static drop.** Both rails miss by far. The worst pin is on the descriptor
SRAM at the top of the west arm, about 95 um from the nearest VDD point. The
best VDD pin drops 31 mV and the average is 41.6 mV, so most of the drop is
not distance along the mesh. The floorplan note's estimate of about 6 mV
does not hold.

.. code-block:: text

   Supply voltage   : 7.00e-01 V
   Average IR drop  : 4.16e-02 V
   Worstcase IR drop: 5.94e-02 V

**Gate simulation.** Every miss is from the all-ones start, on both
netlists, and each is one interrupt too many. The random starts pass. From
all ones ``irq_slot_done`` is high before reset acts, and the testbench
counts its rises from time zero, so the first one is counted. The
testbench's count has since been mended and the gate-level rows have left
the pending list. This run judged the older testbench.

Not run or not judged
---------------------

* DRC runs on 147 windows and had finished 86 after 72 minutes, at about one
  window a minute. A whole run at this size needs about two hours, and
  later runs should leave DRC out (``--only``) until the rest passes.
* Mutants had finished 24 of 50 runs. The bench has since been improved
  and the mutant row has left the pending list, so the next run must show
  that figure.
* The drop and power rest on typical-only SRAM views and the assumed macro
  power, so they are estimates.
* Scan chains and shift data are not traced by the command. The project's
  own scan check covers them.
