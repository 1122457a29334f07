Checks beside sign-off
======================

Three short scripts cover what the sign-off command does not: a scan shift
simulation through every chain, a four-state reset simulation of the control
outputs, and the Vt mix. Each runs from the repository root in a few seconds
and exits with 0 when it passes, 1 when the design misses the check, and 2
when the check cannot run (a missing or unreadable file, a simulation that
stops early or runs past 240 s). A check that cannot run counts as failed.

.. list-table::
   :header-rows: 1

   * - Script
     - Reads
     - Passes when
   * - ``scripts/scan_shift_check.py``
     - the latest stitched netlist under ``build/flow`` and
       ``build/flow/global_place/scan_chains.txt``
     - all 16 chains shift the pattern intact at the reported lengths, and
       every scan flop is in a chain
   * - ``scripts/reset_x_check.py``
     - the RTL, ``build/flow/synth/bluebottle_pucch.v`` and the latest
       stitched netlist
     - no control output is unknown from the third rising edge of its clock
       after its reset pin falls
   * - ``scripts/vt_mix.py``
     - the latest DEF under ``build/flow``, or a DEF or netlist given on the
       command line
     - SLVT is at most 32% and RVT at least 35% of the counted cells

Both simulations run in four states with the kit's cell models and the
project's macro models from ``rtl/macros``, without timing. The kit models
RVT cells only, so we give the LVT and SLVT cells the RVT models under their
own names. Flop outputs are delayed by 10 ps in our copy of the models. With
zero delays, a flop whose clock passes through more buffers or a clock gate
than its neighbour's would otherwise take the neighbour's new value in the
same edge. The simulator is called through ``tools/simulate.sh``, and all
work files go to ``build/checks``.

Scan shift simulation
---------------------

The bench ``tests/scan/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode``
high and runs ``clk`` and ``pclk`` in phase at 10 ns. Each cycle it drives a
random word on ``scan_in[15:0]`` and prints it with ``scan_out[15:0]`` after
the edge. The run lasts the longest reported chain plus 256 cycles.

For each chain the script finds the last 128 output bits in that chain's
input pattern. The offset gives the length, which must equal the stitching
report, and the pattern must come out inverted when the length is odd,
because every ``SDFHx*`` stage has only ``QN``. Every output bit after the
chain is full must then match. The script also counts the ``SDFH*``
instances of the netlist against the sum of the chain lengths, so that a
flop left out of every chain is found.

The check does not cover capture or the shift at speed. It shows that each
chain is connected end to end in the order the stitching reported, with no
gate that loses or adds a stage. The timing of the shift paths and of the
``scan_en`` tree is sign-off's, in shift mode.

Reset simulation
----------------

The bench ``tests/reset_x/reset_x_tb.sv`` starts with every register and
memory unknown, both reset pins low, ``scan_en`` and ``test_mode`` low and
every other input at 0, with ``llr_tready`` high. ``clk`` runs at 1 ns and
``pclk`` at 10 ns. Both pins rise 3.3 ns after the 30th ``pclk`` edge. A
read of ``HW_CONFIG`` starts in the first ``pclk`` cycle after that, and the
run goes on for 100 ``pclk`` cycles after the read. The bench prints the
outputs after every edge of their own clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Control outputs judged
   * - ``clk``
     - ``re_tready``, ``llr_tvalid``, ``llr_tlast``, ``llr_tuser``,
       ``scan_out[14:0]``
   * - ``pclk``
     - ``apb_pready``, ``apb_pslverr``, ``irq_slot_done``, ``scan_out[15]``

Each output must be 0 or 1 from the third edge of its clock on, to the end of
the run. The synchronized reset rises after the second edge, and registers
take it on the third. The read must also end with ``apb_pready`` within 200
``pclk`` cycles. Data outputs are not judged.

The script runs the RTL, the synthesized netlist and the stitched netlist by
default (``--design`` picks some of them). It prints, for every output, the
edge from which it stays known, and notes outputs that become known later in
a netlist than in the RTL. Note that the RTL run is optimistic, because an
``if`` on an unknown condition takes its ``else`` branch. The netlist runs are
the ones that count.

The check does not test each reset alone, a reset in mid-traffic or the
values after reset. The top-level testbench does that.

Vt mix
------

The script counts components of a DEF, or instances of a netlist, by the
suffix of the ASAP7 cell name (``_R``, ``_L``, ``_SL``). Tap, fill and decap
cells and the SRAM macros are left out of the count. A master that is neither
an ASAP7 cell nor a macro stops the script with exit 2.

The count is of cells, as the bars are. It says nothing about leakage or
area.

Failing cases
-------------

Each check was run once on a bad input and failed as expected. The cases are
kept, and the netlist ones name reconnections that the script applies to a
copy of the netlist (``--rewire``). An instance is named as in the RTL, and
the flop kind that synthesis appends may be left out.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Result
   * - ``tests/cases/scan/broken_chain.txt``
     - the scan input of the ``IRQ_STATUS`` flop comes from ``scan_in[0]``
     - exit 1, chain 15 pattern not found at ``scan_out[15]``
   * - ``tests/cases/reset_x/output_reset_cut.txt``
     - the ``llr_tlast`` register takes its own output as its next state
       (run with ``--design synth``)
     - exit 1, ``llr_tlast`` unknown to the end of the run
   * - ``tests/cases/vt_mix/slvt_heavy.def``
     - nine counted cells, four of them SLVT, with a tap, a filler, a decap
       and a macro
     - exit 1, SLVT 44.4% and RVT 33.3%

Results
-------

On the netlists of the current flow (chains stitched at global placement,
then detailed placement):

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
   * - Scan shift
     - detailed placement
     - pass, 15 chains of 1,679 flops and one ``pclk`` chain of 95, 25,280
       scan flops in all
   * - Reset
     - RTL
     - pass
   * - Reset
     - synthesized netlist
     - pass
   * - Reset
     - detailed placement
     - fail, ``scan_out[14:0]`` unknown to the end of the run and
       ``scan_out[15]`` until the second ``pclk`` edge after release
   * - Vt mix
     - synthesized netlist
     - RVT 71.5%, LVT 15.9%, SLVT 12.6% of 133,859 cells, pass
   * - Vt mix
     - detailed placement DEF
     - RVT 69.5%, LVT 21.4%, SLVT 9.0% of 176,566 cells, pass

After stitching, each ``scan_out`` bit follows the last flop of its chain,
and most chains end on data registers without reset. In functional mode
these ports therefore stay unknown until those registers are written. The
stitching must end each chain on a register with reset, or ``scan_out`` must
be gated with ``scan_en``.

An earlier synthesis moved the reset gates of ``llr_tvalid``, ``apb_pready``
and ``irq_slot_done`` in front of their output registers, so these ports
became known one edge later than in the RTL and no longer dropped on the
second edge after the reset pin fell. In the current netlists the gates
follow the registers as in the RTL, and the three ports are known from the
second edge again. The script notes any output that a netlist leaves unknown past the second
edge and later than the RTL.
