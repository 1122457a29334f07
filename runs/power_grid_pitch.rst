Power grid pitch
================

The first grid (M5 and M6 straps every 10.8 um, M7 every 21.6 um, M8 and M9
every 32.4 um) was analysed on the placed design of run 6, fed from sources
on a 100 um pitch, at 0.63 V. Every net toggled 0.1 times a cycle, which gave
69 mW. Before the clock tree each clock gate drives all its flops alone, so
the worst pins sit at clock gates and tell little. We compared percentiles
of the drop over all cell supply pins instead.

.. list-table:: VDD drop at 69 mW (mV)
   :header-rows: 1

   * - Grid (M5/M6, M7, M8/M9 pitch in um)
     - Median
     - 90 %
     - 99 %
     - 99.9 %
   * - 10.8, 21.6, 32.4
     - 6.9
     - 10.3
     - 16.0
     - 24.9
   * - 10.8, 21.6, 16.2
     - 3.5
     - 5.1
     - 10.0
     - 19.2
   * - 5.4, 10.8, 16.2
     - 0.9
     - 1.3
     - 2.9
     - 8.3

Synthesis estimates 126 mW for the logic and the SRAMs add 25 mW, so the
drop at full power is about 2.2 times these figures. The first grid would
then reach 35 mV at the 99th percentile, nearly twice the 18.9 mV allowed.
Halving only the mesh pitch still leaves 22 mV there. Halving every strap
pitch gives about 6 mV, so the flow now uses 5.4, 10.8 and 16.2 um. The
straps take 4 % of the M5 tracks, 11 % of M6 and 10 % of M7.

Not checked: the drop with the SRAMs at their stated power (the analysis
took their Liberty power, 4.8 mW in all), with a clock tree, and with the
kit's own layer resistances, which the sign-off IR check uses. The M8 and M9
resistance here was an assumed 0.01 per um.
