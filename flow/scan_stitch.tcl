# STITCH SCAN CHAINS
# Flops are ordered along a serpentine of horizontal bands from the southwest
# corner, and the order is cut into equal chains, so each chain is a compact
# strip. The pclk flops form the last chain alone, and no chain mixes clocks.
set block [ord::get_db_block]
set band_height 8.64
set apb_flops {}
foreach cell [all_registers -clock [get_clocks apb_clk] -cells] {
  dict set apb_flops [string map {\\ {}} [get_full_name $cell]] 1
}
set core_order {}
set apb_order {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * 1000))}]
  set key [expr {$band % 2 ? -$x : $x}]
  set entry [list $band $key [$inst getName]]
  if {[dict exists $apb_flops [string map {\\ {}} [$inst getName]]]} {
    lappend apb_order $entry
  } else {
    lappend core_order $entry
  }
}
# The band must be the last key sorted, so that it comes first in the order.
set core_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $core_order]] { lindex $entry 2 }]
set apb_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $apb_order]] { lindex $entry 2 }]

set chains {}
set base_length [expr {[llength $core_order] / $core_scan_chains}]
set longer_chains [expr {[llength $core_order] % $core_scan_chains}]
set first 0
for {set chain 0} {$chain < $core_scan_chains} {incr chain} {
  set length [expr {$base_length + ($chain < $longer_chains)}]
  lappend chains [lrange $core_order $first [expr {$first + $length - 1}]]
  incr first $length
}
lappend chains $apb_order

# CHAIN ENDS
# scan_out must be known in functional mode, where the last flop of a chain
# drives it. Each chain therefore ends on a flop that reset sets and whose
# inputs come only from ports, the reset synchronizers and other such flops,
# so it stays known after release as well. The one nearest to the chain's
# scan_out pin, in any chain of the same clock, trades places with the last
# flop. The output path then has the 500 ps budget of a functional output,
# while the longer link into the end flop is timed at the shift clock.
# Lengths stay as they were and no cell is added.
set reset_pins [get_pins -hierarchical *reset_synchronizer.second_stage*/QN]
set_case_analysis 1 $reset_pins
set_case_analysis 0 [get_ports scan_en]
proc data_pin {name} {
  get_pins -of_objects [get_cells $name] -filter "lib_pin_name==D"
}
set reset_flops {}
foreach chain $chains {
  foreach name $chain {
    if {[sta::pin_sim_logic_value [data_pin $name]] in {0 1}} {
      dict set reset_flops [string map {\\ {}} $name] 1
    }
  }
}
# A synchronizer's first stage may feed only its second stage, so it never
# ends a chain, where it would also drive scan_out. Nor does a spare flop, so
# that an ECO which gives it a function leaves scan_out as it is.
proc stays_known {name} {
  if {![dict exists $::reset_flops [string map {\\ {}} $name]] || [string match spare_* $name]} {
    return 0
  }
  if {[string match *_synchronizer.first_stage* $name]} {
    return 0
  }
  foreach start [get_fanin -to [data_pin $name] -startpoints_only -flat -trace_arcs all] {
    set start_name [get_full_name $start]
    set slash [string last / $start_name]
    if {$slash < 0} continue
    set source [string range $start_name 0 [expr {$slash - 1}]]
    if {![dict exists $::reset_flops $source] && ![string match *reset_synchronizer.second_stage* $source]} {
      return 0
    }
  }
  return 1
}
set candidates {}
set chain_ends {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach name [lindex $chains $chain] {
    if {[stays_known $name]} {
      lappend candidates [list $chain $name {*}[[$block findInst $name] getLocation]]
    }
  }
}
set apb_chain [expr {[llength $chains] - 1}]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set last [lindex $chains $chain end]
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set x [$pin_box xMin]
  set y [$pin_box yMin]
  set best ""
  foreach candidate $candidates {
    lassign $candidate other name cx cy
    if {($other == $apb_chain) != ($chain == $apb_chain) || [dict exists $chain_ends $name]} continue
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan chain $chain has no flop that reset sets"
  }
  lassign $best other name
  set index [lsearch -exact [lindex $chains $other] $name]
  lset chains $other $index $last
  set members [lindex $chains $chain]
  lset chains $chain [concat [lrange $members 0 end-1] [list $name]]
  dict set chain_ends $name $chain
  puts [format "SCAN chain %d ends on %s from chain %d, %.1f um from its scan_out pin" $chain $name $other \
    [expr {$best_distance / 1000.0}]]
}
unset_case_analysis $reset_pins
unset_case_analysis [get_ports scan_en]

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_link_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $build_dir/global_place/scan_chains.txt w]
set tie_cells {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  set members [lindex $chains $chain]
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low through a buffer, which now carries the last flop.
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$port_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[$iterm getInst] findITerm A]
    }
  }
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
      lappend tie_cells [$iterm getInst]
    }
  }
  puts $chain_file "$chain [llength $members] [lindex $members 0] [lindex $members end]"
}
close $chain_file
foreach inst [lsort -unique $tie_cells] {
  odb::dbInst_destroy $inst
}
puts "SCAN chains [llength $chains] core length $base_length pclk length [llength $apb_order]"
