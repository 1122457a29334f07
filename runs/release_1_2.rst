Release 1.2
===========

Release 1.2 is release 1.1's function with a smaller de-precoder, frozen
at commit fbb3ab2, on the outline that this netlist gives at 54 % starting
utilization (192.24 x 346.68 um, against 200.61 x 346.68 um). Run 44 is
its release run: ``make signoff SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release``
from a clean checkout of commit 7ba1a88, with the build folder a link to
an empty folder under ``/var/cache``. It rebuilt everything from synthesis
to GDS and the hand-off views, ran the checks beside sign-off and the whole
sign-off run with the release bars, which ended in SIGNOFF PASS (28 checks
passed, record 17 of 17), and then compared the flow's timing and the slack
items with their bars. It took 73 minutes (``real`` of ``time``), about 19
of them before sign-off started. The lock check had nothing to compare in
that checkout, since no locked copy lies beside it there; ``signoff lock``
in the working checkout compared all 42 locked files and passed.

Runs before the release run
---------------------------

Run 40 was the first flow on the frozen RTL and the new outline. It stopped
in the leakage recovery, whose check that every swap moves slack took a
1.3 fs change for a miss. The recovery now ignores moves under 5 fs
(cbcae35).

Run 41 reached GDS. Global routing left 10 gcell edges over the reduced
capacity, all with free tracks, against 20 in release 1.1, and detailed
routing ended with no violation. Two things fell short of release 1.1's
items. The FF hold of the grid's write data behind the lower bank pair's
buffer fell to 6.54 ps, because padding the upper pair's loads on the same
net sped up that buffer's driver. The output hold at FF was 42.2 ps against
release 1.1's 51.0 ps. Commit cbcae35 pads the loads behind a buffer of a
padded net and the output ports up to release 1.1's output hold items.

In run 41 ``scan_out[14]`` also set the functional output setup item at
98.3 ps at SS, against release 1.1's 161.5 ps. Its chain ended on a
reset-known flop of the DMRS generator 294 um from the pin, behind eight
buffers, because the stitch took the candidate nearest to the chain's last
flop. Commit c631164 takes the candidate nearest to the chain's
``scan_out`` pin instead, and every core chain now ends 38 to 76 um from
its pin.

Run 42 ran the whole flow with both changes. The worst output path read
156.3 ps at SS before the recovery, still 5 ps under its bar, on
``scan_out[9]`` through two hold cells. The post-route timing, one corner a
session as sign-off times it, found two input paths at FF under release
1.1's hold item of 11.08 ps::

    min   8.68  u_ingest.descriptor_read_address[1]$_SDFF_PP0_/D  (from re_tuser[0])
    min  10.47  u_channel_estimator.g_lane[0].u_lane.scaled_sum_i[2][6]$_DFFE_PP_/SI  (from scan_in[4])

The ECO had not padded them, since it read 11.77 and 13.56 ps. With three
corners loaded, the constraints take another register as the reference of
the port budgets than with the fast corner alone, and every input path read
3.09 ps better in the ECO's session. Commit 3379db5 gives input paths a
guard of 5 ps on their hold in the ECO, and adds release 1.1's output
setup items to the recovery's setup-item step. A trial on run 42's routed
database lifted the FF hold item to 11.58 ps and the SS output item to
172.46 ps, with one hold cell on ``scan_out[9]`` taken from RVT to LVT.
Sign-off of run 42 was stopped after its placement check, to take the fix.
An earlier attempt at run 42, on cbcae35 alone, was cut off by a restart of
the machine during sign-off, and its build was lost.

Run 43 was the whole flow of 3379db5 with ``make signoff`` and
``--record``. It wrote ``runs/signoff.csv`` for the new netlist and outline
(commit 7ba1a88), but ended in SIGNOFF FAIL on two counts. Three delay
cells of the hold ECO each padded the same write-data bit of grid banks 2
and 3, one cell for both macros, and drove 0.50, 0.48 and 0.45 ns of slew at
SS against the 0.32 ns limit::

    FAIL  electrical   11 of 13 items passed, 1403 s
            fail slew/func/SS: 3 pins over; worst eco_hold10292/Y 0.495 ns (at most 0.32), eco_hold10306/Y 0.483 ns (at most 0.32)

A delay cell now serves at most one SRAM (cb07a93). ``make slack-items``
also found the FF hold item at 10.88 ps, 0.20 ps under release 1.1's, on
the estimate RAM's address, where the flow read 11.61 ps. ``make
correlation`` showed sign-off reading the SRAM pins' hold up to 0.9 ps worse
than the flow at FF, so the ECO's FF target rose from 11.6 to 12.6 ps
(3d6a3a7). Both changes add delay cells only, so the record of run 43
stands within its 2 % bounds, which run 44's record check confirmed.

Before and after
----------------

Release 1.1's figures come from run 39 (``make leakage`` on run 38's
database, which run 39 rebuilt bit for bit). Release 1.2's come from run
44, with ``make leakage`` and ``make hold-cells`` on its database. The unit's
cells come from the unit note's script, which keeps registers as the flow
does. Its release 1.1 parts were synthesized with untimed ports and are the
unit note's older table. The utilization of the L is the routed cell area
with the macros over the core of the L. The SRAM views are typical only, so power, drop and every
path through a macro are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - de-precoder at L = 1, registers kept
     - 41,601 cells (commit d96d5ef)
     - 32,361 cells (commit fbb3ab2)
   * - de-precoder by part
     - butterfly datapath with three twiddle tables 18,880; register file
       and sequencers 9,590; intake 3,995; read-out 3,811
     - two twiddle lanes 2 x 4,313; butterfly 7,407; sequencer, collector
       and write buffer 7,990; intake 4,031; read-out 3,953; the rest 963
   * - block cells at synthesis
     - 97,111
     - 85,901
   * - block cells routed, without taps and fillers
     - 105,707
     - 94,004
   * - cell area, routed (sign-off)
     - 15,375 um2
     - 14,004 um2
   * - die: box, L
     - 69,547.5 um2, 55,638 um2
     - 66,645.8 um2, 53,317 um2
   * - utilization of the L, routed
     - 58.2 %
     - 58.2 %
   * - power at TT, sign-off's workload
     - 44.44 mW
     - 43.65 mW
   * - standard-cell leakage at SS, TT, FF
     - 578.5, 73.85, 46.55 uW
     - 414.1, 50.44, 31.94 uW
   * - RVT, LVT, SLVT
     - 79.0 %, 16.8 %, 4.2 %
     - 83.8 %, 12.8 %, 3.3 %
   * - hold cells (repair and ECO)
     - 3,680
     - 3,821 (3,514 and 307)
   * - global route overflow
     - 20 gcell edges, all with free tracks
     - 12 gcell edges, all with free tracks
   * - static drop, VDD and VSS
     - 1.49 %, 1.06 %
     - 1.48 %, 0.97 %
   * - workload slots 0 to 3 (cycles)
     - 7,048, 9,198, 8,163, 5,670
     - 6,855, 9,186, 7,948, 5,670
   * - bench cycles, sustained rate
     - 30,079, 108
     - 29,659, 109.6
   * - worst setup at SS, worst hold at FF
     - +41.6 ps, +11.1 ps
     - +44.0 ps, +11.5 ps
   * - coverage of lines and branches
     - 98.1 %, 96.0 %
     - 98.7 %, 97.4 %
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 29 of 30, 17 of 20

Slack items
-----------

``make slack-items`` holds every item of the whole sign-off run, the output
ports' included, at or above release 1.1's (``runs/slack_items_run39.csv``).
The items of release 1.2 are in ``runs/slack_items_run44.csv``, and each row
below is taken from the two files. In run 44 the comparison held the 24
setup, hold and output items, and all were at or above their bars. The
pulse-width items fell by 2.0 ps at TT and 1.2 ps at FF, on the twiddle
lane's and the estimator's clock pins. After run 44 the comparison was
extended to the pulse-width and minimum-period items, and on run 44's
report it now finds these four under their bars::

    FAIL pulse_width/func/FF: 460.18 ps against 461.42 ps (-1.24 ps)
    FAIL pulse_width/func/TT: 445.86 ps against 447.86 ps (-2.00 ps)
    FAIL pulse_width/scan_shift/FF: 4960.20 ps against 4961.40 ps (-1.20 ps)
    FAIL pulse_width/scan_shift/TT: 4945.90 ps against 4947.90 ps (-2.00 ps)
    4 of 36 items are worse than their bar

The pending list carries them.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 10 40

   * - Item
     - Release 1.1 (ps)
     - Release 1.2 (ps)
     - Change (ps)
     - Path in release 1.2
   * - ``setup/func/SS``
     - 41.60
     - 43.99
     - +2.38
     - ``u_deprecoder.u_input.records_prb_count[0][0]$_DFFE_PP_/QN to u_deprecoder.u_readout.g_sweep_map.sweep_address[6]$_DFFE_PP_/D``
   * - ``setup/func/TT``
     - 179.05
     - 201.48
     - +22.43
     - ``llr_tready to u_llr_output.prefetch_count[2]$_SDFF_PP0_/D``
   * - ``setup/func/FF``
     - 241.94
     - 256.61
     - +14.67
     - ``llr_tready to u_llr_output.prefetch_count[2]$_SDFF_PP0_/D``
   * - ``hold/func/SS``
     - 31.93
     - 33.09
     - +1.16
     - ``u_deprecoder.g_sweep.u_engine.u_butterfly.pre_im[2][4]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_butterfly.zero_re[7]$_DFF_P_/SI``
   * - ``hold/func/TT``
     - 21.70
     - 22.22
     - +0.52
     - ``u_deprecoder.g_sweep.u_engine.u_lane_b.twiddle_sum[10]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_lane_b.turned_re[4]$_DFF_P_/SI``
   * - ``hold/func/FF``
     - 11.08
     - 11.54
     - +0.46
     - ``u_combiner.u_weights.estimate_read_address[5]$_DFFE_PP_/QN to u_channel_estimator.u_estimate_ram.u_macro/addr_in[5]``
   * - ``output_setup/func/SS``
     - 161.46
     - 189.59
     - +28.13
     - ``u_combiner.u_weights.g_interleaved.u_engine.first_pending$_SDFFE_PP0P_/QN to scan_out[8]``
   * - ``output_setup/func/TT``
     - 249.00
     - 277.69
     - +28.69
     - ``u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid``
   * - ``output_setup/func/FF``
     - 296.79
     - 323.08
     - +26.29
     - ``u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid``
   * - ``output_hold/func/SS``
     - 115.84
     - 171.63
     - +55.79
     - ``u_combiner.u_weights.u_reciprocal.step[0]$_SDFFE_PP0P_/QN to scan_out[11]``
   * - ``output_hold/func/TT``
     - 74.64
     - 112.81
     - +38.17
     - ``u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]``
   * - ``output_hold/func/FF``
     - 50.98
     - 77.51
     - +26.54
     - ``u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]``
   * - ``pulse_width/func/SS``
     - 415.20
     - 416.21
     - +1.01
     - ``u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[0][24]$_DFF_P_/CLK``
   * - ``pulse_width/func/TT``
     - 447.86
     - 445.86
     - -2.00
     - ``u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[2][16]$_DFF_P_/CLK``
   * - ``pulse_width/func/FF``
     - 461.42
     - 460.18
     - -1.24
     - ``u_channel_estimator.tail_descriptor[64]$_DFFE_PP_/CLK``
   * - ``min_period/func/SS``
     - 843.00
     - 843.00
     - +0.00
     - ``u_channel_estimator.u_estimate_ram.u_macro/clk``
   * - ``min_period/func/TT``
     - 843.00
     - 843.00
     - +0.00
     - ``u_channel_estimator.u_estimate_ram.u_macro/clk``
   * - ``min_period/func/FF``
     - 843.00
     - 843.00
     - +0.00
     - ``u_channel_estimator.u_estimate_ram.u_macro/clk``
   * - ``setup/scan_shift/SS``
     - 715.71
     - 722.84
     - +7.13
     - ``u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D``
   * - ``setup/scan_shift/TT``
     - 810.18
     - 816.35
     - +6.17
     - ``u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D``
   * - ``setup/scan_shift/FF``
     - 862.58
     - 864.91
     - +2.33
     - ``u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D``
   * - ``hold/scan_shift/SS``
     - 31.93
     - 33.09
     - +1.16
     - ``u_deprecoder.g_sweep.u_engine.u_butterfly.pre_im[2][4]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_butterfly.zero_re[7]$_DFF_P_/SI``
   * - ``hold/scan_shift/TT``
     - 21.70
     - 22.22
     - +0.52
     - ``u_deprecoder.g_sweep.u_engine.u_lane_b.twiddle_sum[10]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_lane_b.turned_re[4]$_DFF_P_/SI``
   * - ``hold/scan_shift/FF``
     - 11.08
     - 11.54
     - +0.46
     - ``u_combiner.u_weights.estimate_read_address[5]$_DFFE_PP_/QN to u_channel_estimator.u_estimate_ram.u_macro/addr_in[5]``
   * - ``output_setup/scan_shift/SS``
     - 5375.90
     - 5561.60
     - +185.70
     - ``u_apb_interface.apb_prdata[11]$_SDFFE_PP0P_/QN to apb_prdata[11]``
   * - ``output_setup/scan_shift/TT``
     - 5580.30
     - 5688.10
     - +107.80
     - ``u_apb_interface.apb_prdata[11]$_SDFFE_PP0P_/QN to apb_prdata[11]``
   * - ``output_setup/scan_shift/FF``
     - 5693.10
     - 5761.00
     - +67.90
     - ``u_apb_interface.apb_prdata[11]$_SDFFE_PP0P_/QN to apb_prdata[11]``
   * - ``output_hold/scan_shift/SS``
     - 115.84
     - 171.63
     - +55.79
     - ``u_combiner.u_weights.u_reciprocal.step[0]$_SDFFE_PP0P_/QN to scan_out[11]``
   * - ``output_hold/scan_shift/TT``
     - 74.64
     - 112.81
     - +38.17
     - ``u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]``
   * - ``output_hold/scan_shift/FF``
     - 50.98
     - 77.51
     - +26.54
     - ``u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]``
   * - ``pulse_width/scan_shift/SS``
     - 4915.20
     - 4916.20
     - +1.00
     - ``u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[0][24]$_DFF_P_/CLK``
   * - ``pulse_width/scan_shift/TT``
     - 4947.90
     - 4945.90
     - -2.00
     - ``u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[2][16]$_DFF_P_/CLK``
   * - ``pulse_width/scan_shift/FF``
     - 4961.40
     - 4960.20
     - -1.20
     - ``u_channel_estimator.tail_descriptor[64]$_DFFE_PP_/CLK``
   * - ``min_period/scan_shift/SS``
     - 9843.00
     - 9843.00
     - +0.00
     - ``u_channel_estimator.u_estimate_ram.u_macro/clk``
   * - ``min_period/scan_shift/TT``
     - 9843.00
     - 9843.00
     - +0.00
     - ``u_channel_estimator.u_estimate_ram.u_macro/clk``
   * - ``min_period/scan_shift/FF``
     - 9843.00
     - 9843.00
     - +0.00
     - ``u_channel_estimator.u_estimate_ram.u_macro/clk``

Not checked
-----------

* Sign-off's DRC deck ran on 140 of the 700 windows, its default draw, and
  no further seed was drawn for this release.
* ``make eqcheck-final`` proved run 44's routed netlist equal to the RTL as
  synthesis reads it. Run 43's netlist was proved the same way before the
  ECO's two changes.
* Runs 43 and 44 drew the same mutants, but sign-off judged one of them
  differently: the ingest's busy term held high in its clock gate's enable
  survived in run 43 (16 of 20 in control) and was set aside in run 44,
  which drew another control mutant in its place and caught it (17 of 20).
  A copy of the RTL with that change passes the ingest's unit bench and the
  front-end bench (doc/verification.rst).
* The ECO's input guard rests on the 3.1 ps that every input path read
  better with three corners loaded in run 42, and its FF target on the
  0.9 ps gap on SRAM pins in run 43. Sign-off judged the result.
* The L = 2 build passed the locked bench's ten runs on a copy of the
  checkout with the lane count set to 2, with the same 18,185 workload
  cycles as release 1.1 (``runs/deprecoder_engine.rst``). It was not laid
  out.
* The hand-off views have not been read by any chip-level run.
* Release 1.1 (9fd2817) and release 1.0 (f2a91b4) were not rebuilt for
  this release.
