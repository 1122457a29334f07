# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SHIFT MODE
# scan_en is left free, so its tree to the scan flops and the clock gates'
# test enables is timed at the shift clock like any other input.
# The reset synchronizers are bypassed, so the pins reset the flops directly.
set_case_analysis 1 [get_ports test_mode]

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

# CORE PORTS
set core_inputs [get_ports {re_tvalid re_tdata[*] re_tuser[*] re_tlast llr_tready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {re_tready llr_tvalid llr_tdata[*] llr_tuser[*] llr_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_pwrite apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq_slot_done scan_out[15]}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs
# apb_penable drives no logic. As in functional mode it is timed against the
# plain clock, since a reference pin leaves the unloaded port unconstrained.
set_input_delay -clock apb_clk -max 4000 [get_ports apb_penable]
set_input_delay -clock apb_clk -min 0 [get_ports apb_penable]

# RESETS
# The reset pins take the mode's 4 ns input budget like every other port.
set_input_delay {*}$core_edge -max 4000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$apb_edge -max 4000 [get_ports presetn]
set_input_delay {*}$apb_edge -min 0 [get_ports presetn]
# Both reset pins are asynchronous to every clock and reach the flops and the
# outputs through the bypass while shifting. The bound keeps every path from
# them, input budget and output delay included, within the 10 ns shift
# period, the same total that a port-to-port path of this mode gets.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold is meaningless for an asynchronous edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK DOMAIN CROSSINGS
# Chains never cross domains, but the functional crossings remain in the
# netlist. They keep the bound of functional mode. The exceptions start at
# the registers, because scan_en, timed against core_clk, also reaches the
# pclk flops of the last chain, and that path must keep its port budget and
# its hold check.
set core_registers [all_registers -clock core_clk]
set apb_registers [all_registers -clock apb_clk]
set_max_delay 1000 -ignore_clock_latency -from $apb_registers -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks apb_clk]
# Hold does not apply to an asynchronous capture.
set_false_path -hold -from $apb_registers -to [get_clocks core_clk]
set_false_path -hold -from $core_registers -to [get_clocks apb_clk]
