source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/detail_place
file mkdir $stage_dir
source $project_dir/flow/libraries.tcl
read_db $build_dir/global_place/$design.odb
set ::clock_tree_built 0
source $project_dir/flow/checks.tcl
read_flow_constraints
source $platform_dir/setRC.tcl
set_thread_count $thread_count
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# SCAN ENABLE
source $project_dir/flow/scan_enable_tree.tcl

# REPAIR AND LEGALIZE
# Setup repair runs at placement so that the reported slack is what the RTL
# leaves, not missing buffers.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $stage_dir/timing.rpt
report_tns -digits 1 >> $stage_dir/timing.rpt
report_worst_slack -min -digits 1 >> $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $stage_dir/timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > $stage_dir/paths.rpt
report_design_area >> $stage_dir/timing.rpt
require_constrained

# VT MIX
set counts [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor] && ![string match TAPCELL* $master_name]} {
    dict incr counts $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set mix [open $stage_dir/vt_mix.rpt w]
dict for {flavor count} $counts {
  puts $mix [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $mix

# SAVE
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
