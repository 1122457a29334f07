# slack items of run 49 (release 1.3 ECO, commit 99feadb), written by scripts/slack_items.py from its report
item,slack_ns,path
setup/func/SS,0.046906,u_deprecoder.u_input.records_prb_count[0][0]$_DFFE_PP_/QN to u_deprecoder.u_readout.g_sweep_map.sweep_address[6]$_DFFE_PP_/D
output_setup/func/SS,0.19186,u_channel_estimator.tail_arrivals[1]$_SDFF_PP0_/QN to scan_out[14]
hold/func/SS,0.034919,u_grid_memory.estimator_grid_data[51]$_DFF_P_/QN to u_channel_estimator.even_buffer[0][51]$_DFFE_PP_/D
output_hold/func/SS,0.16496,u_combiner.u_weights.u_reciprocal.step[2]$_SDFFE_PP0P_/QN to scan_out[13]
pulse_width/func/SS,0.41504,u_combiner.u_stream.low_i[0][22]$_DFF_P_/CLK
min_period/func/SS,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/TT,0.21304,llr_tready to u_llr_output.soft_read_pointer[7]$_SDFFE_PP0P_/D
output_setup/func/TT,0.27509,u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid
hold/func/TT,0.022447,scan_in[4] to u_channel_estimator.u_group.count[1]$_SDFFE_PP0P_/SI
output_hold/func/TT,0.10746,u_combiner.u_weights.u_reciprocal.step[2]$_SDFFE_PP0P_/QN to scan_out[13]
pulse_width/func/TT,0.44528,u_combiner.u_stream.low_i[0][22]$_DFF_P_/CLK
min_period/func/TT,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/FF,0.26556,llr_tready to u_llr_output.soft_read_pointer[7]$_SDFFE_PP0P_/D
output_setup/func/FF,0.31786,u_core_reset_synchronizer.second_stage$_DFF_P_/QN to llr_tvalid
hold/func/FF,0.010364,u_ingest.grid_write_data[52]$_DFF_P_/QN to u_grid_memory.g_bank[1].u_grid_bank.u_macro/wd_in[52]
output_hold/func/FF,0.074922,u_channel_estimator.u_group.select_valid$_SDFF_PP0_/QN to scan_out[1]
pulse_width/func/FF,0.46118,u_channel_estimator.u_group.square_high[24]$_DFF_P_/CLK
min_period/func/FF,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/SS,0.72952,u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D
output_setup/scan_shift/SS,5.5716,u_apb_interface.apb_prdata[29]$_SDFFE_PP0P_/QN to apb_prdata[29]
hold/scan_shift/SS,0.034919,u_grid_memory.estimator_grid_data[51]$_DFF_P_/QN to u_channel_estimator.even_buffer[0][51]$_DFFE_PP_/D
output_hold/scan_shift/SS,0.16496,u_combiner.u_weights.u_reciprocal.step[2]$_SDFFE_PP0P_/QN to scan_out[13]
pulse_width/scan_shift/SS,4.915,u_combiner.u_stream.low_i[0][22]$_DFF_P_/CLK
min_period/scan_shift/SS,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/TT,0.82193,u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D
output_setup/scan_shift/TT,5.6985,u_apb_interface.apb_prdata[11]$_SDFFE_PP0P_/QN to apb_prdata[11]
hold/scan_shift/TT,0.022447,scan_in[4] to u_channel_estimator.u_group.count[1]$_SDFFE_PP0P_/SI
output_hold/scan_shift/TT,0.10746,u_combiner.u_weights.u_reciprocal.step[2]$_SDFFE_PP0P_/QN to scan_out[13]
pulse_width/scan_shift/TT,4.9453,u_combiner.u_stream.low_i[0][22]$_DFF_P_/CLK
min_period/scan_shift/TT,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/FF,0.86848,u_apb_interface.request_write_data[18]$_DFFE_PP_/QN to u_control_registers.access_write_data[18]$_DFFE_PP_/D
output_setup/scan_shift/FF,5.7689,u_apb_interface.apb_prdata[31]$_SDFFE_PP0P_/QN to apb_prdata[31]
hold/scan_shift/FF,0.010364,u_ingest.grid_write_data[52]$_DFF_P_/QN to u_grid_memory.g_bank[1].u_grid_bank.u_macro/wd_in[52]
output_hold/scan_shift/FF,0.074922,u_channel_estimator.u_group.select_valid$_SDFF_PP0_/QN to scan_out[1]
pulse_width/scan_shift/FF,4.9612,u_channel_estimator.u_group.square_high[24]$_DFF_P_/CLK
min_period/scan_shift/FF,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
