source [file dirname [info script]]/settings.tcl
source $project_dir/flow/handoff_design.tcl
set build_dir $::env(FLOW_BUILD)
set stage $::env(LEAKAGE_STAGE)
set corner $::env(LEAKAGE_CORNER)
set leakage_dir $build_dir/$stage/leakage
file mkdir $leakage_dir

# ROUTED DESIGN
read_routed_design $corner $stage
set ::clock_tree_built 1
read_view_constraints $project_dir/constraints/func.sdc $leakage_dir/$corner.sdc_messages
set_propagated_clock [all_clocks]
read_spef $build_dir/$stage/$design.spef
set_cmd_units -time ps

# POWER BY GROUP
report_power > $leakage_dir/$corner.power.rpt

# LEAKAGE AND SLACK BY INSTANCE
# Taps and fillers have no Liberty cell, so they are written with leakage
# none rather than left out. sta::instance_power gives internal, switching,
# leakage and total power in watts, and an output pin that no timed path
# reaches has the slack INF.
set scene [sta::cmd_scene]
set table [open $leakage_dir/$corner.tsv w]
set unmodelled [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set fields [list [get_full_name $inst] $master]
  if {[get_property $inst liberty_cell] eq "NULL"} {
    dict incr unmodelled $master
    lappend fields none
    if {$corner eq "slow"} { lappend fields none }
    puts $table [join $fields \t]
    continue
  }
  lappend fields [lindex [sta::instance_power $inst $scene] 2]
  if {$corner eq "slow"} {
    set worst untimed
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string equal -nocase $slack INF]} continue
      if {![string is double -strict $slack]} {
        error "[get_full_name $pin]: slack $slack"
      }
      if {$worst eq "untimed" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne "untimed"} { set worst [format %.1f $worst] }
    lappend fields $worst
  }
  puts $table [join $fields \t]
}
close $table

# INSTANCES WITHOUT A LIBERTY CELL
set report_file [open $leakage_dir/$corner.power.rpt a]
puts $report_file "\nInstances without a Liberty cell, leakage not modelled"
dict for {master count} $unmodelled {
  puts $report_file [format "%-32s %8d" $master $count]
}
close $report_file
