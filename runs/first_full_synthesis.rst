First synthesis of the whole RTL
================================

Run 3 was the first synthesis with every unit in RTL, at ``ANTENNA_LANES`` =
2. One unit file had a duplicated pair of assignments that stopped
elaboration, so the run used a copy with the duplicate removed. Synthesis
aims at 1,000 ps with RVT, LVT and SLVT cells, registers kept and scan-twin
flops only.

It gave 146,296 cells, 25,086 of them registers, and 36,642 um2 including
the macros, and missed the clock by 193 ps by its own estimate of the layout.
The synthesis log lines are kept in ``tools/log_excerpts.rst``.

Size
----

The design is three times the planned 50,000 cells and near the sign-off
ceiling of 150,000. The registers show where it went:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``u_deprecoder``
     - 8,984
   * - ``u_combiner``
     - 5,772
   * - ``u_channel_estimator``
     - 5,171
   * - ``u_ingest``
     - 1,443
   * - ``u_demapper``
     - 1,214
   * - ``u_dmrs_generator``
     - 947
   * - ``u_grid_memory``
     - 521
   * - ``u_control_registers``
     - 380
   * - ``u_slot_sequencer``
     - 305
   * - ``u_llr_output``
     - 261
   * - ``u_apb_interface``
     - 95

The floorplan follows the cell area, so the outline grew to 206.82 x
414.18 um.

A later synthesis of the committed RTL (run 9) at both lane counts shows
that the lane count cannot bring the design near the plan either:

.. list-table::
   :header-rows: 1

   * - ``ANTENNA_LANES``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 2
     - 132,215
     - 24,863
     - 34,826
   * - 1
     - 113,131
     - 21,637
     - 32,036

Timing
------

The worst path started at ``test_mode``, which selects between the reset pins
and the synchronized resets for every flop. As an input with a 500 ps
budget it left half a period to reach all 25,000 flops. ``test_mode`` is
tied low in functional use, so the functional constraints now hold it at 0
by case analysis, and the shift mode still holds it at 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells
     - 146,296
     - 147,474
   * - Estimated slack (ps)
     - -193
     - +1
   * - RVT / LVT / SLVT share of cells
     - not counted
     - 79.4 / 12.3 / 8.3 %
   * - Power estimate, logic at 1 GHz
     - 129 mW
     - 126 mW
