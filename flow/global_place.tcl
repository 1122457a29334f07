source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/global_place
source $project_dir/flow/libraries.tcl
read_db $build_dir/scan_insert/$design.odb
set ::clock_tree_built 0
source $project_dir/flow/checks.tcl
read_flow_constraints
source $platform_dir/setRC.tcl
set_thread_count $thread_count

# CHECKS BEFORE PLACEMENT
require_supplies_and_macros

# GLOBAL PLACEMENT
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS
source $project_dir/flow/spare_cells.tcl

# SCAN CHAINS
source $project_dir/flow/scan_stitch.tcl

# CHECKS AFTER STITCHING
require_constrained

# SAVE
write_db $build_dir/global_place/$design.odb
write_def $build_dir/global_place/$design.def
write_verilog $build_dir/global_place/$design.v
