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
read_spef $build_dir/metal_eco/$design.spef
set ::clock_tree_built 1
read_view_constraints $project_dir/constraints/$mode.sdc $stage_dir/$mode.$corner.messages
set_propagated_clock [all_clocks]

# WHOLE BLOCK
set name ${mode}_$corner
set report $stage_dir/$name.rpt
report_worst_slack -max -digits 2 > $report
report_worst_slack -min -digits 2 >> $report
report_tns -max -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# NEW PATHS
# Every path through a used spare, with the worst setup and hold slack of
# each against the flow's margins. A pin's slack is that of the worst path
# through it.
set patch_file [open $build_dir/metal_eco/patch.rpt]
regexp -line {^spares used [0-9]+: (.*)$} [read $patch_file] -> used
close $patch_file
set summary [open $stage_dir/$name.new_paths.tsv w]
puts $summary "spare\tsetup_ps\thold_ps"
foreach spare $used {
  set pins [get_pins -of_objects [get_cells $spare] -filter "direction==output"]
  if {[string match *_flop* $spare]} {
    lappend pins [get_pins $spare/D]
  }
  set setup INF
  set hold INF
  foreach pin $pins {
    set pin_setup [get_property $pin slack_max]
    set pin_hold [get_property $pin slack_min]
    if {$setup eq "INF" || ($pin_setup ne "INF" && $pin_setup < $setup)} {
      set setup $pin_setup
    }
    if {$hold eq "INF" || ($pin_hold ne "INF" && $pin_hold < $hold)} {
      set hold $pin_hold
    }
    report_checks -path_delay max -through $pin -format full_clock -digits 1 >> $stage_dir/$name.new_paths.rpt
    report_checks -path_delay min -through $pin -format full_clock -digits 1 >> $stage_dir/$name.new_paths.rpt
  }
  if {$setup eq "INF" || $hold eq "INF"} {
    puts $summary "$spare\tnone\tnone"
    continue
  }
  puts $summary [format "%s\t%.2f\t%.2f" $spare $setup $hold]
}
close $summary
