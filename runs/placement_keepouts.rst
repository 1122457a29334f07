Keep-outs and the notch at global placement
===========================================

The floorplan check failed on run 2, the first run with most of the RTL:

.. code-block:: text

   FAIL _182891_ lies in the notch
   FAIL rebuffer31 lies in the notch
   FAIL 184 cells in the keep-out of u_grid_memory.g_bank\[3\].u_grid_bank.u_macro, such as _170224_
   FAIL core chains are not balanced: [1662, ..., 1662, 1651]

Cause and fix:

* The keep-outs existed only as cut rows. Global placement spreads cells over
  the bounding box and does not see rows, so it put 13 cells in the notch
  and 574 in the keep-outs of the nine macros. Legalization would have moved
  them, but CI checks the globally placed design. The floorplan now also
  puts a hard placement blockage over each keep-out and over the notch.
* The stitcher cut the ordered flops into chains of ceil(n / 15), so the last
  core chain was 11 flops short. The chains now differ by one flop at most.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 4)
   * - Cells in the notch
     - 13
     - 0
   * - Cells in macro keep-outs
     - 574
     - 0
   * - Core chain lengths
     - 1,651 to 1,662
     - 1,665 to 1,666
   * - Floorplan check
     - FAIL
     - PASS

The later runs had the whole RTL, so the chain lengths differ in size as well
as in balance.
