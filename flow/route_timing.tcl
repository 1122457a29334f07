source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage_dir $build_dir/final/timing
file mkdir $stage_dir

# ONE MODE AND ONE CORNER
# Each pairing is timed in a session of its own, with the extracted wires of
# the routed block, as sign-off times it.
foreach library [concat [set ${corner}_libraries] $macro_libraries] {
  read_liberty $library
}
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
source $project_dir/flow/checks.tcl
read_constraints $project_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final/$design.spef

# REPORTS
set name ${mode}_$corner
set report $stage_dir/$name.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock -digits 1 > $stage_dir/$name.paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $stage_dir/$name.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$mode eq "func" && $corner eq "slow"} {
  report_design_area >> $report
  report_checks -path_delay max -path_group core_clk -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 > $stage_dir/worst_setup_paths.rpt
  report_clock_skew -digits 1 > $build_dir/final/skew.rpt
  report_clock_skew -hold -digits 1 >> $build_dir/final/skew.rpt
  report_clock_latency -digits 1 >> $build_dir/final/skew.rpt
}

# ENDPOINT SLACKS
# The worst thousand endpoints of each side, in ps, for the comparison with
# sign-off's timing.
foreach side {max min} {
  set out [open $stage_dir/$name.$side.tsv w]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    puts $out "$side\t[format %.2f [get_property $path slack]]\t[get_full_name [get_property $path endpoint]]"
  }
  close $out
}
require_constrained

# SCAN ENABLE TREE
# Levels of buffers and inverters from the west pin, with their cells and
# the sinks that each level drives, and the worst paths from the pin.
if {$mode eq "scan_shift"} {
  set tree_report [open $stage_dir/scan_enable_tree_$corner.rpt w]
  set block [ord::get_db_block]
  set frontier [list [[$block findBTerm scan_en] getNet]]
  set level 0
  set largest_fanout 0
  while {[llength $frontier]} {
    set next {}
    set masters {}
    set sinks 0
    foreach net $frontier {
      set fanout [expr {[llength [$net getITerms]] - 1}]
      if {$fanout > $largest_fanout} { set largest_fanout $fanout }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          dict incr masters $master
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          }
        } else {
          incr sinks
        }
      }
    }
    puts $tree_report "level $level: [llength $frontier] nets, $sinks sinks, buffers [lsort -stride 2 -index 0 $masters]"
    set frontier $next
    incr level
  }
  puts $tree_report "largest fanout $largest_fanout"
  close $tree_report
  report_checks -path_delay max -from [get_ports scan_en] -format full_clock -digits 1 -fields {slew cap fanout} >> $stage_dir/scan_enable_tree_$corner.rpt
  report_checks -path_delay min -from [get_ports scan_en] -format full_clock -digits 1 -fields {slew cap fanout} >> $stage_dir/scan_enable_tree_$corner.rpt
}
