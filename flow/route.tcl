source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/route
file mkdir $stage_dir
source $project_dir/flow/corners.tcl
read_db $build_dir/global_route/$design.odb
set ::clock_tree_built 1
source $project_dir/flow/checks.tcl
read_flow_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $thread_count

# GLOBAL ROUTE WITHOUT OVERFLOW
# The route is made again without accepting congestion, so detailed routing
# never starts from an overflowing one.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -verbose

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
# The routed block is extracted, mended and timed in the stages after this
# one.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
