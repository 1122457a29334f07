# slack items of run 44 (release 1.2, commit 7ba1a88), written by scripts/slack_items.py from its report
item,slack_ns,path
setup/func/SS,0.043986,u_deprecoder.u_input.records_prb_count[0][0]$_DFFE_PP_/QN to u_deprecoder.u_readout.g_sweep_map.sweep_address[6]$_DFFE_PP_/D
output_setup/func/SS,0.18959,u_combiner.u_weights.g_interleaved.u_engine.first_pending$_SDFFE_PP0P_/QN to scan_out[8]
hold/func/SS,0.033091,u_deprecoder.g_sweep.u_engine.u_butterfly.pre_im[2][4]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_butterfly.zero_re[7]$_DFF_P_/SI
output_hold/func/SS,0.17163,u_combiner.u_weights.u_reciprocal.step[0]$_SDFFE_PP0P_/QN to scan_out[11]
pulse_width/func/SS,0.41621,u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[0][24]$_DFF_P_/CLK
min_period/func/SS,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/TT,0.20148,llr_tready to u_llr_output.prefetch_count[2]$_SDFF_PP0_/D
output_setup/func/TT,0.27769,u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid
hold/func/TT,0.022221,u_deprecoder.g_sweep.u_engine.u_lane_b.twiddle_sum[10]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_lane_b.turned_re[4]$_DFF_P_/SI
output_hold/func/TT,0.11281,u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]
pulse_width/func/TT,0.44586,u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[2][16]$_DFF_P_/CLK
min_period/func/TT,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/FF,0.25661,llr_tready to u_llr_output.prefetch_count[2]$_SDFF_PP0_/D
output_setup/func/FF,0.32308,u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid
hold/func/FF,0.011545,u_combiner.u_weights.estimate_read_address[5]$_DFFE_PP_/QN to u_channel_estimator.u_estimate_ram.u_macro/addr_in[5]
output_hold/func/FF,0.077514,u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]
pulse_width/func/FF,0.46018,u_channel_estimator.tail_descriptor[64]$_DFFE_PP_/CLK
min_period/func/FF,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/SS,0.72284,u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D
output_setup/scan_shift/SS,5.5616,u_apb_interface.apb_prdata[11]$_SDFFE_PP0P_/QN to apb_prdata[11]
hold/scan_shift/SS,0.033091,u_deprecoder.g_sweep.u_engine.u_butterfly.pre_im[2][4]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_butterfly.zero_re[7]$_DFF_P_/SI
output_hold/scan_shift/SS,0.17163,u_combiner.u_weights.u_reciprocal.step[0]$_SDFFE_PP0P_/QN to scan_out[11]
pulse_width/scan_shift/SS,4.9162,u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[0][24]$_DFF_P_/CLK
min_period/scan_shift/SS,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/TT,0.81635,u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D
output_setup/scan_shift/TT,5.6881,u_apb_interface.apb_prdata[11]$_SDFFE_PP0P_/QN to apb_prdata[11]
hold/scan_shift/TT,0.022221,u_deprecoder.g_sweep.u_engine.u_lane_b.twiddle_sum[10]$_DFF_P_/QN to u_deprecoder.g_sweep.u_engine.u_lane_b.turned_re[4]$_DFF_P_/SI
output_hold/scan_shift/TT,0.11281,u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]
pulse_width/scan_shift/TT,4.9459,u_deprecoder.g_sweep.u_engine.u_lane_b.partial_high[2][16]$_DFF_P_/CLK
min_period/scan_shift/TT,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/FF,0.86491,u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D
output_setup/scan_shift/FF,5.761,u_apb_interface.apb_prdata[11]$_SDFFE_PP0P_/QN to apb_prdata[11]
hold/scan_shift/FF,0.011545,u_combiner.u_weights.estimate_read_address[5]$_DFFE_PP_/QN to u_channel_estimator.u_estimate_ram.u_macro/addr_in[5]
output_hold/scan_shift/FF,0.077514,u_llr_output.llr_tuser[7]$_SDFFE_PP0P_/QN to llr_tuser[7]
pulse_width/scan_shift/FF,4.9602,u_channel_estimator.tail_descriptor[64]$_DFFE_PP_/CLK
min_period/scan_shift/FF,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
