source [file dirname [info script]]/settings.tcl
source $project_dir/flow/handoff_design.tcl
set build_dir $::env(FLOW_BUILD)
set mode $::env(HANDOFF_MODE)
set handoff_dir $build_dir/handoff
set work_dir $handoff_dir/work
file mkdir $work_dir

# The port budgets count from the routed tree's mean arrival, so the mode's
# constraints are read on the extracted layout and written out with those
# arrivals resolved. Every mode gets a session of its own.
read_routed_design slow $handoff_stage
read_spef $handoff_dir/$design.spef
set ::clock_tree_built 1
read_view_constraints $project_dir/constraints/$mode.sdc $work_dir/$mode.messages
write_sdc -no_timestamp $handoff_dir/${design}_$mode.sdc
