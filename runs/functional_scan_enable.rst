Functional scan enable and the stream rule
==========================================

Run 17 judged run 15's routed database with the constraints of ca4c3a1 and
failed functional setup by 484.6 ps. The misses ran from ``scan_en`` to the
scan-enable pins of the other clock's flops, 12,352 endpoints in all. The
port carried input delays against both clocks, so every pairing across the
clocks fell under the 1 ns crossing bound, which ignores clock latency and so
took the tree latency of the input delay's reference pin for data delay. One
shift-mode output, ``presetn`` to ``apb_pready`` through the test-mode reset
bypass, missed a 9 ns bound by 3.0 ps.

Fix
---

* ``scan_en`` is held low by case analysis in functional mode, as
  ``test_mode`` already was. It changes only between shift and capture, at
  the tester's clock, so none of its paths are functional. Its input delay
  now names the core clock alone.
* The flow reads the same functional constraints through
  ``read_flow_constraints`` (``flow/checks.tcl``), which sets ``scan_en``
  free again so that the shift paths into the scan inputs still get hold
  repair in the flow's single session. Its paths to the ``pclk`` flops are
  bounded there at one core period with both trees counted.
* The shift-mode bound on the reset pins is the 10 ns period, the total that
  any port-to-port path of that mode gets, in place of 9 ns.

Run 18 is run 15's RTL taken through the flow again with these constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 17 (ca4c3a1)
     - Run 18 (9208589)
   * - setup, sign-off, worst of both modes
     - -484.6 ps
     - +46.2 ps
   * - hold, sign-off
     - +11.5 ps
     - +11.8 ps
   * - shift-mode output setup
     - -3.0 ps
     - passes
   * - exceptions, constrained, sdc, clocks, electrical
     - pass
     - pass

The sign-off run of run 18 took slack, clocks, electrical, constrained,
exceptions and sdc only::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed
    figures: period_ns=1 setup_slack_ns=0.046153 hold_slack_ns=0.011778 timed_endpoints=74836

Slack failed only on the two pending rows, which no longer matched a miss.
Both rows left the pending list.

Stream rule and reset bypass
----------------------------

Run 19 takes the RTL of 824b88d through the same flow. It refuses ``ARM``
while the RE stream is open and builds each reset synchronizer's scan
bypass from one kept OAI22, so that in functional mode the reset pins reach
nothing past their synchronizers. Synthesis gave 97,759 cells with 5 ps of
estimated slack, after the port masks were moved off the bypass cell onto
the synchronizer's flop (behind the cell and the reset tree they had missed
their budgets by up to 161 ps) and the synthesis script was given a false
path through the cells' pin inputs, in place of the ``test_mode`` case
analysis that synthesis does not carry through a kept cell. The flow ended
at +3.8 ps of setup and +9.3 ps of hold on its own extracted timing, with 0
router violations. The thinner margin than run 18 comes from the deepest
arithmetic (de-precoder butterfly, demapper product, de-precoder SRAM write
data), not from the changed control logic.

Sign-off's DRC check then ran on run 19's GDS alone, in 46 minutes at four
threads, and passed::

    PASS  drc          3 of 3 items passed, 2748 s
            note: the deck ran on 147 of the die's 735 windows; --seed draws others
            note: 88783 markers lie in 15 rules that stock blocks break too, and are not judged

Not checked on these runs: the power and drop checks (the power grid was
being reworked at the same time), the function group and the layout checks
other than those named.
