# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate from the west pin. Left to
# repair, it became a chain of up to 15 levels of mixed buffers and
# inverters. It is built here instead as a tree of non-inverting RVT
# buffers, each level grouping its loads by halving the longer side of their
# spread, so that every buffer sits at the middle of a compact group.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]

# The buffers and inverters that placement has already put on the net are
# taken out, so that every load hangs on the port net before the tree is
# built. A load behind an odd number of inverters would need the opposite
# polarity and stops the flow.
proc scan_enable_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend ::scan_enable_old_cells $inst
      set output_net [[$inst findITerm Y] getNet]
      lappend loads {*}[scan_enable_loads $output_net [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set scan_enable_old_cells {}
set scan_enable_loads [scan_enable_loads $scan_enable_net 0]
foreach inst $scan_enable_old_cells {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
foreach iterm $scan_enable_loads {
  $iterm connect $scan_enable_net
}
puts "SCAN ENABLE [llength $scan_enable_loads] loads, [llength $scan_enable_old_cells] cells of placement taken out"

proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

# Splits points {x y item} into groups of at most limit, each time at the
# median of the longer side.
proc split_groups {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + $limit - 1) / $limit}]
  set half [expr {(($groups + 1) / 2) * [llength $points] / $groups}]
  concat [split_groups [lrange $sorted 0 $half-1] $limit] [split_groups [lrange $sorted $half end] $limit]
}

# One level: a buffer at the centre of each group drives the group.
proc build_level {block points limit master_name level} {
  set master [[ord::get_db] findMaster $master_name]
  set drivers {}
  set index 0
  foreach group [split_groups $points $limit] {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    foreach point $group {
      set load [lindex $point 2]
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "SCAN ENABLE level $level: [llength $drivers] $master_name for [llength $points] loads"
  return $drivers
}

set points [lmap iterm $scan_enable_loads { pin_point $iterm }]
set level 0
foreach {limit master_name} $scan_enable_levels {
  set points [build_level $block $points $limit $master_name $level]
  incr level
  if {[llength $points] == 1} break
}
if {[llength $points] > 1} {
  error "scan_en tree ends with [llength $points] buffers at its top"
}
foreach point $points {
  [lindex $point 2] connect $scan_enable_net
}

# Repair would size the tree's buffers down for area, down to a delay cell at
# the root, and then buffer the weakened nets again. The tree is kept as
# built.
foreach inst [$block getInsts] {
  if {[string match scan_enable_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match scan_enable_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
