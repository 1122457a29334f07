source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/final
file mkdir $stage_dir
source $project_dir/flow/corners.tcl
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
source $project_dir/flow/checks.tcl
read_flow_constraints
set_thread_count $thread_count

# EXTRACTED WIRES
# The routed block is timed on the wires that sign-off extracts, read for
# both corners. Nets that the repair adds are estimated from their placement.
source $platform_dir/setRC.tcl
read_spef -corner slow $build_dir/route/$design.spef
read_spef -corner fast $build_dir/route/$design.spef
report_worst_slack -min -digits 1

# HOLD REPAIR
# Hold buffers at global routing aim 15 ps above zero, and the routed clock
# tree takes up to 11 ps of that back on a few scan paths. Each endpoint
# that ends below the margin here gets one delay cell at its pin, where its
# setup slack allows. Repair would instead pad every endpoint that meets
# hold narrowly, about a thousand buffers for a dozen endpoints.
set block [ord::get_db_block]
remove_fillers
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
set short_paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_margin]
foreach path $short_paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set setup_path [find_timing_paths -path_delay max -to $pin]
  if {[llength $setup_path] && [get_property [lindex $setup_path 0] slack] < 2 * $eco_hold_margin} {
    puts "ECO leaves $name: hold [get_property $path slack], too little setup slack"
    continue
  }
  insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold
  puts "ECO delays $name: hold [get_property $path slack]"
}
detailed_placement
check_placement -verbose

# REROUTE
# Every net of a new or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO reroutes [dict size $touched] nets"
global_route -end_incremental
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# SAVE
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
