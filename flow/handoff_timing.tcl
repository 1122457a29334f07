source [file dirname [info script]]/settings.tcl
source $project_dir/flow/handoff_design.tcl
set build_dir $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $build_dir/handoff
set work_dir $handoff_dir/work
file mkdir $work_dir

# ONE CORNER
# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.
read_routed_design $corner $handoff_stage
read_spef $handoff_dir/$design.spef

# CONSTRAINTS FOR THE VIEW
# The functional constraints are read without the input driving cell. The
# model would otherwise count the library's buffer into every input arc, and
# the top adds its own driver.
set ::clock_tree_built 1
set sdc_file [open $project_dir/constraints/func.sdc]
set sdc_lines [split [read $sdc_file] \n]
close $sdc_file
set view_sdc $work_dir/func_$corner.sdc
set sdc_file [open $view_sdc w]
puts $sdc_file [join [lsearch -all -inline -not -glob $sdc_lines {set_driving_cell *}] \n]
close $sdc_file
read_view_constraints $view_sdc $work_dir/func_$corner.messages

# LIBERTY
write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
