source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/eco
file mkdir $stage_dir
# CORNERS
# Hold is checked at every corner that sign-off times, the typical one too.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach library [concat [set ${corner}_libraries] $macro_libraries] {
    read_liberty -corner $corner $library
  }
}
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
source $project_dir/flow/checks.tcl
read_flow_constraints
set_thread_count $thread_count

# EXTRACTED WIRES
# The routed block is timed on the wires that sign-off extracts, read for
# each corner. Nets that the repair adds are estimated from their placement.
source $platform_dir/setRC.tcl
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/route/$design.spef
}
report_worst_slack -min -digits 1

# INPUT PORTS
# Port budgets start at the clock arrival of a register near the mean. With
# three corners loaded the constraints pick another register than sign-off
# does at each corner alone, and every input path read 3.1 ps better at FF
# here than alone (run 42). Input paths therefore take a guard on their hold.
proc hold_slack {path} {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  if {[$start is_top_level_port] && [get_property $start direction] eq "input"} {
    set slack [expr {$slack - $::eco_input_hold_guard}]
  }
  return $slack
}

# HOLD REPAIR
# Hold buffers at global routing aim 15 ps above zero, and the routed clock
# tree takes some of that back on a few paths. Each endpoint that ends below
# its corner's target here gets a delay cell at its pin, where its setup
# slack allows. Repair would instead pad every endpoint that meets hold
# narrowly. Loads of the same net that are near their target share the
# cell, since padding one load alone speeds up the others.
set block [ord::get_db_block]
remove_fillers
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [$inst getLocation]
}
global_route -start_incremental
proc hold_short {pin corner limit} {
  set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
  expr {$path ne "" && [hold_slack $path] < $limit}
}
set short_pins [dict create]
set padded_ports [dict create]
foreach {corner margin} $eco_hold_margins {
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin + $eco_input_hold_guard}]] {
    set slack [hold_slack $path]
    if {$slack >= $margin} continue
    set pin [get_property $path endpoint]
    dict set short_pins [get_full_name $pin] $pin
    puts "ECO finds [get_full_name $pin]: hold $slack at $corner"
  }
}
set groups [dict create]
dict for {name pin} $short_pins {
  set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$setup_path ne "" && [get_property $setup_path slack] < $eco_setup_floor} {
    puts "ECO leaves $name: setup [get_property $setup_path slack], too little to spare"
    continue
  }
  dict lappend groups [get_property $pin net] $pin
}
# A load behind a buffer or inverter on a padded net speeds up as well,
# because the padded loads leave the driver of that buffer, so such loads
# near their target get cells of their own.
set behind [dict create]
dict for {net pins} $groups {
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {$load in $pins} continue
    set cell [get_cells -of_objects $load]
    if {![string match {BUF*} [get_property $cell ref_name]] && ![string match {INV*} [get_property $cell ref_name]]
        && ![string match {HB*} [get_property $cell ref_name]]} continue
    set output [get_pins -of_objects $cell -filter "direction==output"]
    foreach next [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      foreach {corner margin} $eco_hold_margins {
        if {[hold_short $next $corner [expr {$margin + $eco_behind_window}]]} {
          dict set behind [get_full_name $next] $next
          break
        }
      }
    }
  }
}
dict for {name pin} $behind {
  set next_net [get_property $pin net]
  if {[dict exists $groups $next_net] && $pin in [dict get $groups $next_net]} continue
  set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$setup_path ne "" && [get_property $setup_path slack] < $eco_setup_floor} {
    puts "ECO leaves $name: setup [get_property $setup_path slack], too little to spare"
    continue
  }
  puts "ECO finds $name behind a padded net"
  dict lappend groups $next_net $pin
}

dict for {net pins} $groups {
  set loads $pins
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    if {$load in $loads} continue
    foreach {corner margin} $eco_hold_margins {
      if {[hold_short $load $corner [expr {$margin + $eco_sibling_window}]]} {
        lappend loads $load
        break
      }
    }
  }
  # A delay cell serves at most one SRAM. One cell for the same data bit of
  # two grid banks drove 0.50 ns of slew at SS in run 43, against 0.32 ns.
  set shares [dict create]
  foreach load $loads {
    set cell [get_cells -of_objects $load]
    dict lappend shares [expr {[get_property $cell ref_name] in $macro_masters ? [get_full_name $cell] : ""}] $load
  }
  dict for {macro share} $shares {
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $share -buffer_name eco_hold -net_name eco_hold
    puts "ECO delays [join [lmap load $share { get_full_name $load }] {, }]"
  }
}
# Output ports keep the hold of the last release, plus a guard. The delay
# cell drives the port alone, so logic inside the block that shares the
# port's net is not delayed. A port keeps its cell only while its setup at
# every corner stays on the last release's output setup item with the
# recovery's guard: a cell on llr_tvalid for its hold at FF took 100 ps of
# its setup at SS (run 45), where setup and hold of a port share one budget.
proc output_setup_short {port} {
  foreach corner {slow typical fast} {
    set path [lindex [find_timing_paths -path_delay max -corner $corner -to $port] 0]
    set bar [expr {[dict get $::restore_output_setup_bars func_$corner] + $::restore_setup_guard}]
    if {$path ne "" && [get_property $path slack] < $bar} {
      return [format "setup %.1f at %s under %.1f" [get_property $path slack] $corner $bar]
    }
  }
  return ""
}
foreach {corner margin} $eco_output_hold_margins {
  foreach path [find_timing_paths -path_delay min -corner $corner -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set port [get_property $path endpoint]
    set port_name [get_full_name $port]
    if {[dict exists $padded_ports $port_name]} continue
    dict set padded_ports $port_name 1
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $port -buffer_name eco_hold -net_name eco_hold
    set short [output_setup_short $port]
    if {$short ne ""} {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction==output"]]
      if {[llength $cell] != 1 || ![string match eco_hold* [get_full_name $cell]]} {
        error "the delay cell of $port_name is not found"
      }
      remove_buffers [get_full_name $cell]
      puts "ECO leaves port $port_name: hold [get_property $path slack] at $corner, a delay cell would leave $short"
      continue
    }
    puts "ECO delays port $port_name: hold [get_property $path slack] at $corner"
  }
}

# Only the delay cells move into the gaps. Moving their neighbours as well
# would reroute nets that were not padded, and change their hold.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $locations [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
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
