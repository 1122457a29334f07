# slack items of run 34 (release 1.0, commit f2a91b4), written by scripts/slack_items.py from its report
item,slack_ns,path
setup/func/SS,0.018558,llr_tready to u_llr_output.beat_valid$_SDFFE_PP0P_/D
output_setup/func/SS,0.15883,u_grid_memory.combiner_grid_data_valid$_SDFF_PP0_/QN to scan_out[11]
hold/func/SS,0.03068,u_deprecoder.u_input.u_order.read_pointer[0]$_SDFFE_PP0P_/QN to u_demapper.held_phase$_SDFFE_PP0P_/SI
output_hold/func/SS,0.11483,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/func/SS,0.41519,u_deprecoder.u_engine.issue_data[8]$_DFF_P_/CLK
min_period/func/SS,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/TT,0.16518,llr_tready to u_llr_output.beat_valid$_SDFFE_PP0P_/D
output_setup/func/TT,0.24831,u_grid_memory.combiner_grid_data_valid$_SDFF_PP0_/QN to scan_out[11]
hold/func/TT,0.021013,u_deprecoder.u_input.u_order.read_pointer[0]$_SDFFE_PP0P_/QN to u_demapper.held_phase$_SDFFE_PP0P_/SI
output_hold/func/TT,0.074251,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/func/TT,0.44736,u_combiner.u_stream.operand_w_q[0][10]$_DFF_P_/CLK
min_period/func/TT,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/func/FF,0.24008,llr_tready to u_llr_output.soft_read_pointer[7]$_SDFFE_PP0P_/D
output_setup/func/FF,0.2892,u_dmrs_generator.u_setup.product_steps[0]$_SDFFE_PP1P_/QN to scan_out[12]
hold/func/FF,0.010127,u_ingest.grid_write_data[40]$_DFF_P_/QN to u_channel_estimator.g_lane[0].u_lane.yq1[2]$_DFF_P_/SI
output_hold/func/FF,0.050742,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/func/FF,0.46065,u_grid_memory.estimator_select[0]$_DFFE_PP_/CLK
min_period/func/FF,0.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/SS,0.70329,u_control_registers.response_error$_SDFFE_PP0P_/QN to u_apb_interface.apb_pslverr$_SDFFE_PP0P_/D
output_setup/scan_shift/SS,5.4336,u_apb_interface.apb_prdata[26]$_SDFFE_PP0P_/QN to apb_prdata[26]
hold/scan_shift/SS,0.03068,u_deprecoder.u_input.u_order.read_pointer[0]$_SDFFE_PP0P_/QN to u_demapper.held_phase$_SDFFE_PP0P_/SI
output_hold/scan_shift/SS,0.11483,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/scan_shift/SS,4.9152,u_deprecoder.u_engine.issue_data[8]$_DFF_P_/CLK
min_period/scan_shift/SS,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/TT,0.80207,u_control_registers.response_error$_SDFFE_PP0P_/QN to u_apb_interface.apb_pslverr$_SDFFE_PP0P_/D
output_setup/scan_shift/TT,5.6112,u_apb_interface.apb_prdata[26]$_SDFFE_PP0P_/QN to apb_prdata[26]
hold/scan_shift/TT,0.021013,u_deprecoder.u_input.u_order.read_pointer[0]$_SDFFE_PP0P_/QN to u_demapper.held_phase$_SDFFE_PP0P_/SI
output_hold/scan_shift/TT,0.074251,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/scan_shift/TT,4.9474,u_combiner.u_stream.operand_w_q[0][10]$_DFF_P_/CLK
min_period/scan_shift/TT,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
setup/scan_shift/FF,0.85794,u_control_registers.response_error$_SDFFE_PP0P_/QN to u_apb_interface.apb_pslverr$_SDFFE_PP0P_/D
output_setup/scan_shift/FF,5.7082,u_apb_interface.apb_prdata[26]$_SDFFE_PP0P_/QN to apb_prdata[26]
hold/scan_shift/FF,0.010127,u_ingest.grid_write_data[40]$_DFF_P_/QN to u_channel_estimator.g_lane[0].u_lane.yq1[2]$_DFF_P_/SI
output_hold/scan_shift/FF,0.050742,u_llr_output.llr_tdata[30]$_SDFFE_PP0P_/QN to llr_tdata[30]
pulse_width/scan_shift/FF,4.9607,u_grid_memory.estimator_select[0]$_DFFE_PP_/CLK
min_period/scan_shift/FF,9.843,u_channel_estimator.u_estimate_ram.u_macro/clk
