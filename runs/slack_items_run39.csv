# slack items of run 39 (release 1.1, commit 9fd2817), written by scripts/slack_items.py from its report
item,slack_ns,path
setup/func/SS,0.041603,u_channel_estimator.u_group.select_sum[4]$_DFF_P_/QN to u_channel_estimator.u_group.part_low[24]$_DFF_P_/D
output_setup/func/SS,0.16146,u_grid_memory.combiner_grid_data_valid$_SDFF_PP0_/QN to scan_out[11]
hold/func/SS,0.031935,u_combiner.u_stream.operand_y_i[0][6]$_DFF_P_/QN to u_combiner.walker_prb[0]$_DFFE_PP_/SI
output_hold/func/SS,0.11584,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/func/SS,0.4152,u_deprecoder.u_engine.u_butterfly.partial_high[2][0][25]$_DFF_P_/CLK
min_period/func/SS,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/TT,0.17905,llr_tready to u_llr_output.beat_valid$_SDFFE_PP0P_/D
output_setup/func/TT,0.249,u_grid_memory.combiner_grid_data_valid$_SDFF_PP0_/QN to scan_out[11]
hold/func/TT,0.021698,u_ingest.capture_data[1]$_DFF_P_/QN to u_channel_estimator.odd_buffer[1][108]$_DFFE_PP_/SI
output_hold/func/TT,0.074638,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/func/TT,0.44786,u_channel_estimator.u_group.early_valid$_SDFF_PP0_/CLK
min_period/func/TT,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/FF,0.24194,llr_tready to u_llr_output.soft_read_pointer[6]$_SDFFE_PP0P_/D
output_setup/func/FF,0.29679,u_grid_memory.combiner_grid_data_valid$_SDFF_PP0_/QN to scan_out[11]
hold/func/FF,0.011084,u_grid_memory.estimator_grid_data[30]$_DFF_P_/QN to u_channel_estimator.even_buffer[0][62]$_DFFE_PP_/SI
output_hold/func/FF,0.050976,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/func/FF,0.46142,u_grid_memory.estimator_select[0]$_DFFE_PP_/CLK
min_period/func/FF,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/SS,0.71571,u_control_registers.response_error$_SDFFE_PP0P_/QN to u_apb_interface.apb_prdata[0]$_SDFFE_PP0P_/D
output_setup/scan_shift/SS,5.3759,u_apb_interface.apb_prdata[26]$_SDFFE_PP0P_/QN to apb_prdata[26]
hold/scan_shift/SS,0.031935,u_combiner.u_stream.operand_y_i[0][6]$_DFF_P_/QN to u_combiner.walker_prb[0]$_DFFE_PP_/SI
output_hold/scan_shift/SS,0.11584,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/scan_shift/SS,4.9152,u_deprecoder.u_engine.u_butterfly.partial_high[2][0][25]$_DFF_P_/CLK
min_period/scan_shift/SS,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/TT,0.81018,u_control_registers.response_error$_SDFFE_PP0P_/QN to u_apb_interface.apb_prdata[0]$_SDFFE_PP0P_/D
output_setup/scan_shift/TT,5.5803,u_apb_interface.apb_prdata[26]$_SDFFE_PP0P_/QN to apb_prdata[26]
hold/scan_shift/TT,0.021698,u_ingest.capture_data[1]$_DFF_P_/QN to u_channel_estimator.odd_buffer[1][108]$_DFFE_PP_/SI
output_hold/scan_shift/TT,0.074638,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/scan_shift/TT,4.9479,u_channel_estimator.u_group.early_valid$_SDFF_PP0_/CLK
min_period/scan_shift/TT,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/FF,0.86258,u_control_registers.response_error$_SDFFE_PP0P_/QN to u_apb_interface.apb_prdata[0]$_SDFFE_PP0P_/D
output_setup/scan_shift/FF,5.6931,u_apb_interface.apb_prdata[26]$_SDFFE_PP0P_/QN to apb_prdata[26]
hold/scan_shift/FF,0.011084,u_grid_memory.estimator_grid_data[30]$_DFF_P_/QN to u_channel_estimator.even_buffer[0][62]$_DFFE_PP_/SI
output_hold/scan_shift/FF,0.050976,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/scan_shift/FF,4.9614,u_grid_memory.estimator_select[0]$_DFFE_PP_/CLK
min_period/scan_shift/FF,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
