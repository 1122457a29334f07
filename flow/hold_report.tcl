source [file dirname [info script]]/settings.tcl
source $project_dir/flow/handoff_design.tcl
set build_dir $::env(FLOW_BUILD)
set stage $::env(HOLD_STAGE)
set corner $::env(HOLD_CORNER)
set report_dir $build_dir/$stage/hold
file mkdir $report_dir

# ROUTED DESIGN
read_routed_design $corner $stage
set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$::core_edge -max 4000 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage/$design.spef
report_worst_slack -min -digits 1

# HOLD CELLS
# The cells are found by name, because the flow also places HB masters as
# slew and rebuffer stages, which are no part of hold repair.
set hold_cells {}
foreach cell [get_cells {hold* eco_hold*}] {
  if {[regexp {^(eco_)?hold[0-9]+$} [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
if {[llength $hold_cells] == 0} {
  error "no hold cells in $build_dir/$stage"
}
puts "hold cells [llength $hold_cells]"

# PATHS THROUGH HOLD CELLS
set hold_outputs [get_pins -of_objects $hold_cells -filter "direction==output"]
report_checks -path_delay min -through $hold_outputs -group_path_count 100000 -endpoint_path_count 1 \
  -format full_clock -digits 1 -fields {input_pin} > $report_dir/$corner.paths.rpt

# SLACK AND DELAY PER CELL
set cell_file [open $report_dir/$corner.cells.tsv w]
foreach cell $hold_cells {
  set input [get_pins -of_objects $cell -filter "direction==input"]
  set output [get_pins -of_objects $cell -filter "direction==output"]
  set rise [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  set fall [expr {[get_property $output arrival_min_fall] - [get_property $input arrival_min_fall]}]
  puts $cell_file [join [list [get_full_name $cell] [get_property $cell ref_name] \
    [get_property $output slack_min] [expr {min($rise, $fall)}]] \t]
}
close $cell_file
