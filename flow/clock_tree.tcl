source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/clock_tree
file mkdir $stage_dir
source $project_dir/flow/corners.tcl
read_db $build_dir/detail_place/$design.odb
set ::clock_tree_built 0
source $project_dir/flow/checks.tcl
read_flow_constraints
source $platform_dir/setRC.tcl
set_thread_count $thread_count
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# The tree is built of strong buffers routed on M5 and above, so it is
# estimated with M5's resistance, not the platform's clock wire value.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers around them, which then need hold buffers on every
# SRAM input. Their clock pins are taken off before the tree and put
# afterwards on the leaf net of the register of the same clock net that lies
# nearest to the pin.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  set neighbours {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {[string match $scan_flop_pattern [[$other getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend neighbours [$other getName]
    }
  }
  if {![llength $neighbours]} {
    puts "SRAM [$inst getName] keeps its clock net [$net getName], which has no register"
    continue
  }
  dict set sram_clocks [$inst getName] $neighbours
  $clock_pin disconnect
}

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the leaf buffer of its nearest register. A leaf net alone is
# slowed by the 25 fF clock pin and left the SRAM up to 170 ps behind its
# registers, which cost thousands of hold buffers on its inputs.
set index 0
foreach {name neighbours} $sram_clocks {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm clk] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach neighbour $neighbours {
    lassign [[$block findInst $neighbour] getLocation] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $neighbour
      set best_distance $distance
    }
  }
  set leaf_net [[[$block findInst $best] findITerm CLK] getNet]
  set leaf_driver [$leaf_net getFirstOutput]
  if {$leaf_driver eq "NULL" || [[$leaf_driver getInst] findITerm A] eq "NULL"} {
    [$inst findITerm clk] connect $leaf_net
    puts "SRAM $name on [$leaf_net getName] beside $best"
    continue
  }
  set leaf_buffer [$leaf_driver getInst]
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SRAM $name on [$feed_net getName] through [$buffer getName], as [$leaf_buffer getName] beside $best"
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so port delays count from the
# mean clock arrival of the registers.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $stage_dir/skew_before_repair.rpt

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AFTER THE TREE
estimate_parasitics -placement
set report $stage_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock -digits 1 >> $stage_dir/paths.rpt
report_design_area >> $report
report_clock_skew -digits 1 > $stage_dir/skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/skew.rpt
report_clock_latency -digits 1 >> $stage_dir/skew.rpt
require_constrained

# SAVE
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
