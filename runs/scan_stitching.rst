Scan stitching after global placement
=====================================

The first stitched run (run 1) left 409 unconstrained endpoints, all of them
scan inputs, and put only 10 flops into the ``pclk`` chain although the APB
interface has 95.

.. code-block:: text

   Warning: There are 409 unconstrained endpoints.
     u_slot_sequencer.stage[131]$_DFF_P_/SI
   SCAN chains 16 core length 627 pclk length 10

Two faults lay behind this:

* Timing-driven global placement upsizes flops, so some scan flops were
  ``SDFHx2`` or ``SDFHx4`` by the time the chains were stitched. The stitch
  script matched ``SDFHx1`` only and left their scan inputs open. It now
  takes every ``SDFH`` size (``scan_flop_pattern`` in the settings).
* The database writes bus bits of instance names with escaped brackets,
  while the timer's names have none. Flops with a bus index were never found
  among the ``apb_clk`` registers and fell into the core chains. Names are
  now compared with the escapes removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unconstrained endpoints
     - 409
     - 0
   * - Flops in the ``pclk`` chain
     - 10
     - 95
   * - Longest core chain
     - 627
     - 649

The counts are of run 1, whose units were stand-ins. The stitched chains were
not simulated here: the scan shift simulation through every chain is still
to be written.
