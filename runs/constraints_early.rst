Constraints for the early run
=============================

The early sign-off run on the placed design failed three checks with the
constraints of commit 3ed4164's parent:

* exceptions: the two false paths that kept ``scan_en`` out of the crossing
  bound matched no path;
* constrained: without them the cross-clock ``scan_en`` paths had no bound
  ("no bound on the paths to ... SE and 17922 more");
* sdc: in shift mode the reset pins had an input delay of 0 against the 4 ns
  that every port of that mode takes.

We removed the two false paths, so ``scan_en`` keeps the 1 ns crossing
bound, and gave the reset pins the 4 ns shift budget under a 9 ns bound over
every path from them. The early run then passed exceptions, constrained and
sdc (commit ca4c3a1), and so did the landing check that runs it.

The routed database of run 15 was then judged with the same constraints
(slack, electrical, clocks, sdc, constrained and exceptions):

.. list-table::
   :header-rows: 1

   * - Item
     - Constraints of 7137657
     - Constraints of ca4c3a1
   * - setup, functional, SS
     - +22.8 ps
     - -484.6 ps, ``scan_en`` to 12,352 scan-enable pins
   * - setup, shift, SS
     - +88.2 ps
     - passes
   * - output setup, shift, SS
     - passes
     - -3.0 ps, ``presetn`` to ``apb_pready``
   * - electrical
     - 13 of 13
     - 13 of 13

The crossing bound counts the tree latency of ``scan_en``'s reference pin as
data, which a 1 ns bound cannot absorb across the die. ``scan_en`` is a
static test pin, so the next step is to hold it by case analysis in
functional mode and repair hold on the scan paths from the shift
constraints. The DRC, power and drop checks were not part of this run.
