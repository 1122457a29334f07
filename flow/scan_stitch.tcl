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
set core_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [lsort -integer -index 1 $core_order]]] { lindex $entry 2 }]
set apb_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 [lsort -integer -index 1 $apb_order]]] { lindex $entry 2 }]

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
