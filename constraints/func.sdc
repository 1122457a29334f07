# CLOCKS
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# FUNCTIONAL MODE
# test_mode is tied low in functional use, so the reset synchronizers drive
# the resets and the scan bypass of the reset pins is not a functional path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in functional use too. It changes only between shift
# and capture at the tester's clock, so its paths to the scan-enable pins and
# the clock gates' test enables are not functional paths.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64 */fakeram7_2048x39}]
# The SRAM views are typical only, so their arcs get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# RE INPUT, WEST
set re_inputs [get_ports {re_tvalid re_tdata[*] re_tuser[*] re_tlast}]
set_input_delay {*}$core_edge -max 400 $re_inputs
set_input_delay {*}$core_edge -min 0 $re_inputs
set_output_delay {*}$core_edge -max 400 [get_ports re_tready]
set_output_delay {*}$core_edge -min 0 [get_ports re_tready]

# LLR OUTPUT, SOUTH
set llr_outputs [get_ports {llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast}]
set_input_delay {*}$core_edge -max 500 [get_ports llr_tready]
set_input_delay {*}$core_edge -min 0 [get_ports llr_tready]
set_output_delay {*}$core_edge -max 500 $llr_outputs
set_output_delay {*}$core_edge -min 0 $llr_outputs

# APB AND INTERRUPT, EAST
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_slot_done}]
set_input_delay {*}$apb_edge -max 4500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
# apb_penable drives no logic, because an access starts on apb_psel alone. It
# is timed against the plain clock, since with a reference pin the timer takes
# the unloaded port for an unconstrained endpoint once the tree is built.
set_input_delay -clock apb_clk -max 4500 [get_ports apb_penable]
set_input_delay -clock apb_clk -min 0 [get_ports apb_penable]

# TEST, WEST
# The last chain holds the pclk flops, so its ends are timed against apb_clk.
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 500 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# Each reset pin is timed from the clock of its own synchronizer only so that
# its paths count as constrained. It takes no reference pin, because the bound
# below ignores clock latency and a reference pin would add the tree's.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk 0 [get_ports presetn]
# Both reset pins are asynchronous to every clock. The bound keeps each within
# one core period of its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold is meaningless for an asynchronous edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# Every crossing is a held word behind a two-flop synchronizer, so the data
# only has to settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Hold does not apply to an asynchronous capture.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
