Worst setup paths of the release database
=========================================

These are the 20 worst setup paths of run 33, the database that the
release commit builds, in functional mode at SS, as the flow's post-route
timing reports them (``worst_setup_paths.rpt``), which agreed with sign-off
within 3.2 ps on these endpoints. ``scripts/worst_paths.py`` sums each
path. Levels count the cells between the launching and the capturing
register, cell and wire
are the delays along the data path, and clock is the capture clock's
arrival less the launch clock's, with the 5 % derates and the reconvergence
credit, so a negative figure costs setup.

.. list-table::
   :header-rows: 1

   * - Group
     - Paths
     - Worst slack (ps)
     - Levels
     - Cell (ps)
     - Wire (ps)
     - Clock (ps)
     - What limits it
   * - ``llr_tready`` to ``u_llr_output.beat_valid``
     - 1
     - 21.8 (sign-off 18.6)
     - 11
     - 384
     - 2
     - -44
     - port budget and hold padding
   * - channel estimator, squares and lane sums
     - 4
     - 41.2
     - 25 to 32
     - 858 to 881
     - 3 to 5
     - -1 to -11
     - logic levels
   * - de-precoder butterfly and readout
     - 12
     - 45.9
     - 21 to 28
     - 838 to 878
     - 3 to 9
     - -9 to -19
     - logic levels
   * - de-precoder control to its SRAM's write data
     - 2
     - 68.4
     - 23 and 24
     - 819 and 822
     - 28 and 24
     - -4
     - SRAM setup (50 ps, typical view) and wire to the macro pins
   * - combiner output to the de-precoder's gain operand
     - 1
     - 52.4
     - 29
     - 869
     - 8
     - -22
     - logic levels, four hold cells on the way

* The port path is the only one set by its budget. ``llr_tready`` arrives
  500 ps after the mean clock arrival, and the capturing register is
  clocked 44 ps before that mean, so the path has about 410 ps. Its logic
  takes about 220 ps, and three delay cells (167 ps) that hold repair put
  on it, because the port's minimum delay is zero, take most of the rest.
  The flow reads this path 3.2 ps more optimistic than sign-off, the
  largest difference between the two on any of the 160 endpoints compared.
  We have not traced its cause.
* Every other path is logic depth: 21 to 32 cells of about 35 ps each, with
  ripple carries of full adders and majority gates in the estimator's
  squares and sums and in the butterfly's twiddle products. Wire is under
  10 ps on all but the SRAM paths, and the clock costs 1 to 22 ps, most of it
  the derate on the unshared part of the tree.
* The SRAM write-data paths are the only macro access among the 20. Their
  slack rests on a typical-only view, so it is an estimate.

A faster speed grade would have to start at the RTL: a register stage at
``llr_tready`` before its fan-out, and shorter carry chains (or one more
pipeline stage) in the estimator's squares and sums and in the butterfly's
twiddle products. Placement and wiring have little left to give on these
paths. No RTL was changed here, since no report called for it at 1.0 GHz.
