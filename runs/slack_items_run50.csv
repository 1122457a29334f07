# slack items of run 50 (release 1.4, commit aa87c51), written by scripts/slack_items.py from its report
item,slack_ns,path
setup/func/SS,0.034135,re_tvalid to u_control_registers.slot_state[1]$_SDFFE_PP0P_/D
output_setup/func/SS,0.2195,u_combiner.u_weights.u_reciprocal.out_valid$_SDFF_PP0_/QN to scan_out[9]
hold/func/SS,0.033839,u_channel_estimator.lane_reference_difference[2]$_DFF_P_/QN to u_channel_estimator.lane_reference_sum[0]$_DFF_P_/SI
output_hold/func/SS,0.12613,u_llr_output.llr_tuser[1]$_SDFFE_PP0P_/QN to llr_tuser[1]
pulse_width/func/SS,0.41661,u_dmrs_generator.u_stream.reference_q[11]$_DFFE_PP_/CLK
min_period/func/SS,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/TT,0.19673,scan_in[13] to u_channel_estimator.job_descriptor_q[23]$_DFFE_PP_/SI
output_setup/func/TT,0.28569,u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid
hold/func/TT,0.022832,u_channel_estimator.lane_reference_difference[2]$_DFF_P_/QN to u_channel_estimator.lane_reference_sum[0]$_DFF_P_/SI
output_hold/func/TT,0.081766,u_llr_output.llr_tuser[1]$_SDFFE_PP0P_/QN to llr_tuser[1]
pulse_width/func/TT,0.44659,u_grid_memory.combiner_select[1]$_DFFE_PP_/CLK
min_period/func/TT,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/FF,0.25186,llr_tready to u_llr_output.soft_read_pointer[10]$_SDFFE_PP0P_/D
output_setup/func/FF,0.32298,u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid
hold/func/FF,0.012389,u_ingest.grid_write_data[17]$_DFF_P_/QN to u_grid_memory.g_bank[1].u_grid_bank.u_macro/wd_in[17]
output_hold/func/FF,0.055989,u_llr_output.llr_tuser[1]$_SDFFE_PP0P_/QN to llr_tuser[1]
pulse_width/func/FF,0.45887,u_grid_memory.combiner_select[1]$_DFFE_PP_/CLK
min_period/func/FF,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/SS,0.68827,u_apb_interface.request_address[4]$_DFFE_PP_/QN to u_control_registers.access_address[4]$_DFFE_PP_/D
output_setup/scan_shift/SS,5.5636,u_apb_interface.apb_prdata[22]$_SDFFE_PP0P_/QN to apb_prdata[22]
hold/scan_shift/SS,0.033839,u_channel_estimator.lane_reference_difference[2]$_DFF_P_/QN to u_channel_estimator.lane_reference_sum[0]$_DFF_P_/SI
output_hold/scan_shift/SS,0.12613,u_llr_output.llr_tuser[1]$_SDFFE_PP0P_/QN to llr_tuser[1]
pulse_width/scan_shift/SS,4.9166,u_dmrs_generator.u_stream.reference_q[11]$_DFFE_PP_/CLK
min_period/scan_shift/SS,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/TT,0.79792,u_apb_interface.request_address[4]$_DFFE_PP_/QN to u_control_registers.access_address[4]$_DFFE_PP_/D
output_setup/scan_shift/TT,5.6888,u_apb_interface.apb_prdata[22]$_SDFFE_PP0P_/QN to apb_prdata[22]
hold/scan_shift/TT,0.022832,u_channel_estimator.lane_reference_difference[2]$_DFF_P_/QN to u_channel_estimator.lane_reference_sum[0]$_DFF_P_/SI
output_hold/scan_shift/TT,0.081766,u_llr_output.llr_tuser[1]$_SDFFE_PP0P_/QN to llr_tuser[1]
pulse_width/scan_shift/TT,4.9466,u_grid_memory.combiner_select[1]$_DFFE_PP_/CLK
min_period/scan_shift/TT,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/FF,0.85635,u_apb_interface.request_address[4]$_DFFE_PP_/QN to u_control_registers.access_address[4]$_DFFE_PP_/D
output_setup/scan_shift/FF,5.7448,u_apb_interface.apb_prdata[9]$_SDFFE_PP0P_/QN to apb_prdata[9]
hold/scan_shift/FF,0.012389,u_ingest.grid_write_data[17]$_DFF_P_/QN to u_grid_memory.g_bank[1].u_grid_bank.u_macro/wd_in[17]
output_hold/scan_shift/FF,0.055989,u_llr_output.llr_tuser[1]$_SDFFE_PP0P_/QN to llr_tuser[1]
pulse_width/scan_shift/FF,4.9589,u_grid_memory.combiner_select[1]$_DFFE_PP_/CLK
min_period/scan_shift/FF,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
