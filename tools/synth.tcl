# Words: output folder, then the RTL files in reading order.
set output_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl
file mkdir $output_dir
set_thread_count $thread_count

# LIBRARIES
read_liberty {*}$slow_libraries
read_liberty {*}$macro_libraries
set_dont_use $dont_use
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
source $platform_dir/setRC.tcl

# RTL
read_rtl -top $design -undefined fixed {*}$rtl_files

# The flow has no scan commands, so registers keep their names for the scan
# swap and for the equivalence check. Values that the language leaves open
# are fixed at reading, as the word-level reference of that check needs.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
set ::clock_tree_built 0
read_sdc -read_dir /opt/signoff $project_dir/constraints/func.sdc
# Synthesis does not carry the case analysis on test_mode through the kept
# reset bypass cells, so this false path stands in for it there.
set_false_path -from [get_ports {rst_n presetn}] -through [get_pins {u_core_reset_synchronizer.u_reset_bypass.u_cell/A2 u_apb_reset_synchronizer.u_reset_bypass.u_cell/A2}]

# BUILD
synthesize -effort medium -stages $output_dir/stages -words $output_dir/words.v

# RESULTS
write_netlist $output_dir/$design.v
report_results -power > $output_dir/results.rpt
report_cell_usage -flat > $output_dir/cells.rpt
report_design_area > $output_dir/area.rpt
report_estimate -path_count 4 > $output_dir/estimate.rpt
report_checks -path_count 20 -format end > $output_dir/endpoints.rpt

# VT MIX
set counts [dict create R 0 L 0 SL 0]
set usage [open $output_dir/cells.rpt]
foreach line [split [read $usage] \n] {
  if {[regexp {^\s+(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count flavor]} {
    dict incr counts $flavor $count
  }
}
close $usage
set total 0
dict for {flavor count} $counts {
  incr total $count
}
set mix [open $output_dir/vt_mix.rpt w]
dict for {flavor count} $counts {
  puts $mix [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $mix
