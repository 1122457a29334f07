source [file dirname [info script]]/settings.tcl
source $project_dir/flow/handoff_design.tcl
set build_dir $::env(FLOW_BUILD)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage_dir $build_dir/metal_eco/timing
file mkdir $stage_dir
file mkdir $build_dir/handoff/work

# ONE MODE AND ONE CORNER
# The spliced DEF in a fresh session with the libraries of one corner, as
# sign-off times it.
read_routed_design $corner metal_eco
set ::clock_tree_built 1
source $project_dir/flow/checks.tcl
read_constraints $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/metal_eco/$design.spef

# WHOLE BLOCK
set name ${mode}_$corner
set report $stage_dir/$name.rpt
report_worst_slack -max -digits 2 > $report
report_worst_slack -min -digits 2 >> $report
report_tns -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# NEW PATHS
# Every path through a used spare, with the worst setup and hold slack of
# each against the flow's margins.
set patch_file [open $build_dir/metal_eco/patch.rpt]
regexp -line {^spares used [0-9]+: (.*)$} [read $patch_file] -> used
close $patch_file
set summary [open $stage_dir/$name.new_paths.tsv w]
puts $summary "spare\tsetup_ps\thold_ps"
foreach spare $used {
  set pins [get_pins -of_objects [get_cells $spare] -filter "direction==output"]
  if {[string match *_flop* $spare]} {
    set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins $spare/D]] 0]
    set hold_path [lindex [find_timing_paths -path_delay min -to [get_pins $spare/D]] 0]
    report_checks -path_delay max -from [get_pins $spare/CLK] -format full_clock -digits 1 >> $stage_dir/$name.new_paths.rpt
    report_checks -path_delay min -from [get_pins $spare/CLK] -format full_clock -digits 1 >> $stage_dir/$name.new_paths.rpt
  } else {
    set setup_path [lindex [find_timing_paths -path_delay max -through $pins] 0]
    set hold_path [lindex [find_timing_paths -path_delay min -through $pins] 0]
  }
  report_checks -path_delay max -through $pins -format full_clock -digits 1 >> $stage_dir/$name.new_paths.rpt
  report_checks -path_delay min -through $pins -format full_clock -digits 1 >> $stage_dir/$name.new_paths.rpt
  puts $summary [format "%s\t%.2f\t%.2f" $spare [get_property $setup_path slack] [get_property $hold_path slack]]
}
close $summary
