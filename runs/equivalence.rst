Equivalence of the placed netlist
=================================

The first equivalence jobs compared the netlist with a flat word-level
reference written from the RTL, letting the checker find the register
pairs itself. None reached a verdict:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Job
     - Result
     - Time
   * - globally placed, run 2
     - registers free, one-way from power-up
     - inconclusive, a difference under a guessed pairing at ``re_tready``
     - 475 s
   * - synthesized, run 3
     - the same
     - inconclusive, no relation between the registers found
     - 1,200 s (budget)
   * - synthesized, run 3
     - the same, with both resets named and held 6 cycles
     - inconclusive, budget spent
     - 1,200 s
   * - synthesized, run 3
     - both sides from reset
     - inconclusive, budget spent
     - 1,200 s

The reference names registers by their signals and holds whole words, while
the netlist holds one flop per kept bit. 838 reference bits had no partner
because synthesis had dropped unread bits (such as the low 15 bits of the
estimator's ``select_sum``), and the search for the other pairs did not end
within the budget.

Fix: synthesis now writes its own reading of the RTL in word-level cells
with every flop under the netlist's name, and reads the RTL with the values
that the language leaves open fixed, as that reference needs. The job pairs
registers one to one by name, so what remains is a combinational check
between pairs. The scan outputs are taken off both sides and ``scan_en`` is
held low.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Time
   * - synthesized, run 3
     - equivalent
     - about 90 s
   * - detailed placement with stitched chains, run 6
     - equivalent
     - 124 s

This proves the placed netlist against the RTL as synthesis read it. The
reading itself is taken on trust, so a fault in how synthesis elaborates
the RTL would not be caught here. The bench and sign-off's own checks on the
netlist cover that side.

Routed netlist after the leakage recovery
-----------------------------------------

``make eqcheck-final`` runs the same job on the routed netlist that the
recovery stage writes, with the clock tree, hold cells, fillers and every
swapped flavor. On run 38's netlist (commit fa3a700) it ended in 350 s
with::

    No difference was found.
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0

It was not run on the routed netlists of runs 35 to 37.
