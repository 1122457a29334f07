Timing at placement
===================

Runs 4 and 5 took the whole RTL through scan insertion, global placement,
stitching and detailed placement on the L of 206.82 x 414.18 um. Timing is
in the functional mode at the slow corner, with ideal clocks, 30 ps of setup
uncertainty and the derates of the constraints.

Without setup repair (run 4) the worst endpoints were the scan outputs, whose
chains end far from their pins on the west edge, and then deep logic in the
demapper planner, the combiner's accumulators and the estimator's noise
dividers:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Unit
     - Slack (ps)
   * - ``scan_out[3]``
     - scan chain 3
     - -290.1
   * - ``scan_out[7]``
     - scan chain 7
     - -218.9
   * - ``scan_out[6]``
     - scan chain 6
     - -189.1
   * - ``u_planner.times_43[18]``
     - demapper
     - -178.3
   * - ``u_stream.total_i[33]``
     - combiner
     - -150.5
   * - ``u_planner.times_43[17]``
     - demapper
     - -137.1
   * - ``g_noise[0].u_noise.dividend[49]``
     - channel estimator
     - -134.0
   * - ``g_noise[3].u_noise.dividend[49]``
     - channel estimator
     - -131.2
   * - ``u_planner.times_43[16]``
     - demapper
     - -129.9
   * - ``u_planner.remainder[1]``
     - demapper
     - -120.2
   * - ``u_stream.reference_q[2]`` (scan input)
     - DMRS generator
     - -114.8
   * - ``g_noise[1].u_noise.dividend[47]``
     - channel estimator
     - -112.0
   * - ``g_noise[0].u_noise.dividend[48]``
     - channel estimator
     - -111.2
   * - ``g_noise[1].u_noise.dividend[48]``
     - channel estimator
     - -110.7
   * - ``g_noise[3].u_noise.dividend[48]``
     - channel estimator
     - -108.9
   * - ``g_noise[1].u_noise.dividend[43]``
     - channel estimator
     - -107.7
   * - ``u_group.squared[41]``
     - channel estimator
     - -106.5
   * - ``g_lane[0].u_ii.low_product[24]``
     - combiner
     - -105.7
   * - ``g_noise[1].u_noise.dividend[49]``
     - channel estimator
     - -105.4
   * - ``u_stream.total_i[28]``
     - combiner
     - -105.3

The placement stage only repaired slew and load, so these paths had no
timing buffers or sizing. We added setup repair after the first detailed
placement (run 5). It removed 4,830 buffers, inserted 3,056, and resized
77,944 cells, 37,308 of them to another Vt.

.. code-block:: text

   worst slack max 12.4
   tns max 0.0
   worst slack min -5.2
   u_channel_estimator.g_noise[3].u_noise.dividend[45]$_DFFE_PP_/D  923.97  911.59  12.38 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - WNS (ps)
     - -290.1
     - 12.4
   * - TNS (ps)
     - -30,540
     - 0
   * - Hold WNS, ideal clocks (ps)
     - -5.2
     - -5.2
   * - Cells placed, without taps
     - 167,335 (global placement)
     - 189,291
   * - Utilization of the L
     - 60.5 %
     - 62.3 %
   * - RVT / LVT / SLVT share of cells
     - 68.1 / 25.3 / 6.5 % (global placement)
     - 67.8 / 25.0 / 7.2 %

After repair the 20 worst endpoints are all within 22 ps of the limit: 14 in
the estimator's noise dividers and group stage, 4 in the demapper's LLR
product and 1 in the de-precoder read-out. These are the paths to deepen in
the RTL, since the clock tree, routing and the fast corner will take some of
that margin.

Not checked: hold, which waits for the clock tree; the scan shift mode,
whose clock gates are held open by case analysis; routing congestion; and
the Vt mix after recovery.

Later runs
----------

Run 7 had the later RTL revision and the denser power grid. All 20 worst
endpoints of ``core_clk`` are in the de-precoder, between 7.0 and 16.3 ps of
slack:

* 13 are write-data pins of the two de-precoder SRAMs (``wd_in`` of
  ``u_deprecoder_ram0`` and ``u_deprecoder_ram1``), whose setup times carry
  the 10 % SRAM derate.
* 7 are in the butterfly's terms and partial products
  (``u_engine.u_butterfly.term_re[5]`` and ``partial_low[1][3]``).

TNS is 0 and the hold WNS with ideal clocks is -4.0 ps.

Run 9 built the CI flow from a clean copy of the committed files in 2 min
55 s on 8 threads. WNS is 17.5 ps, TNS 0 and the hold WNS with ideal clocks
-7.0 ps. Its 20 worst endpoints of ``core_clk`` lie between 17.5 and
29.8 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Registers
   * - channel estimator
     - 9
     - ``u_group.term``, lane products (``k3_low``, ``product_i``,
       ``product_q``, ``power_ii_cross5``, ``scaled_sum_i``)
   * - de-precoder
     - 8
     - butterfly ``partial_high``, ``partial_low``, ``term_re`` and
       ``pre_re``
   * - combiner
     - 2
     - lane 1 ``u_ii.high_product``
   * - DMRS generator
     - 1
     - ``u_stream.s2_phase``

Run 10 built the whole flow, picture included, from a clean copy in 2 min
59 s, with the box at the soft buffer's height. WNS is 8.0 ps, TNS 0 and the
hold WNS -6.8 ps. Its 20 worst endpoints of ``core_clk`` lie between 8.0 and
20.9 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - Registers
   * - de-precoder
     - 7
     - butterfly ``pre_im[1]``, ``first_im``, ``turned_sum``, ``term_re``,
       ``term_im`` and ``partial_high``
   * - demapper
     - 5
     - ``u_planner.times_43``, ``u_llr.product_high`` and ``product_low``
   * - channel estimator
     - 4
     - lane products ``k3_low``, ``k3_high`` and ``k2_high``
   * - combiner
     - 3
     - ``u_weights.u_term_weight.low_product``, lane 1 ``u_qi.high_product``
   * - DMRS generator
     - 1
     - ``u_setup.root_product``
