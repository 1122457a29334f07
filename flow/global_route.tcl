source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/global_route
file mkdir $stage_dir
source $project_dir/flow/corners.tcl
read_db $build_dir/clock_tree/$design.odb
set ::clock_tree_built 1
source $project_dir/flow/checks.tcl
read_flow_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $thread_count

# ROUTE
# A route with overflow is kept, so that its congestion can be read, but
# detailed routing refuses it.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# PORT BUFFERS
# Every port that switches must meet its logic through a buffer or an
# inverter: each load of an input must be one, and so must the driver of an
# output. Synthesis, repair and hold buffers leave most ports so, and the
# others get a buffer here. The clock ports get theirs from the tree.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] in {clk pclk} || [$port getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {[$port getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
    puts "PORT [$port getName] gets a buffer"
  }
}
detailed_placement
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt

# The port buffers come after repair, so their nets are repaired on the new
# global routes. One of them drove its east pin at 321 ps on a 320 ps limit.
estimate_parasitics -global_routing
repair_design
detailed_placement
check_placement -verbose
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set report $stage_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock -digits 1 >> $stage_dir/paths.rpt
report_design_area >> $report
require_constrained

# SAVE
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_guides $stage_dir/$design.guide
