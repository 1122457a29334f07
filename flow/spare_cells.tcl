# SPARE CELLS
# Groups of one mix stand on a square grid over the rows of both arms, with
# more groups over the registers of the units where control fixes land. Each
# group is one row long and is fixed where it lands, so the legalizer moves
# the placed cells off it. The free run of sites nearest a grid point is
# found by query: no macro, blockage, tap or other group may overlap it, and
# among the runs within reach the one that covers the least placed cell area
# is taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]

# MIX
set group_masters {}
foreach entry $spare_mix {
  lassign $entry base rvt_count lvt_count
  for {set index 0} {$index < $rvt_count} {incr index} {
    lappend group_masters [list [string tolower $base]_r$index ${base}_ASAP7_75t_R]
  }
  for {set index 0} {$index < $lvt_count} {incr index} {
    lappend group_masters [list [string tolower $base]_l$index ${base}_ASAP7_75t_L]
  }
}
for {set index 0} {$index < $spare_flop_count} {incr index} {
  lappend group_masters [list flop$index $spare_flop_master]
}
lappend group_masters [list tie $spare_tie_master]
set group_width 0
foreach entry $group_masters {
  set master [[ord::get_db] findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    error "spare master [lindex $entry 1] is not in the libraries"
  }
  incr group_width [$master getWidth]
}

# OBSTACLES BY ROW
# Rows are indexed by their lower edge. Fixed objects block a row outright,
# placed cells only add to the cost of covering them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
proc add_to_rows {name xmin ymin xmax ymax} {
  upvar #0 $name table row_height height
  for {set y [expr {($ymin / $height) * $height}]} {$y < $ymax} {incr y $height} {
    dict lappend table $y [list $xmin $xmax]
  }
}
set fixed [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set halo [expr {[[$inst getMaster] isBlock] ? round($macro_halo * $dbu) : 0}]
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    add_to_rows fixed [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } else {
    add_to_rows occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach box $blocked {
  add_to_rows fixed {*}$box
}

# Cost of a run: none where it is free, -1 where it cannot be used.
proc run_cost {row_entry xmin} {
  global group_width fixed occupied
  lassign $row_entry ymin ymax row_xmin row_xmax
  set xmax [expr {$xmin + $group_width}]
  if {$xmin < $row_xmin || $xmax > $row_xmax} {
    return -1
  }
  if {[dict exists $fixed $ymin]} {
    foreach span [dict get $fixed $ymin] {
      if {[lindex $span 0] < $xmax && $xmin < [lindex $span 1]} {
        return -1
      }
    }
  }
  set covered 0
  if {[dict exists $occupied $ymin]} {
    foreach span [dict get $occupied $ymin] {
      set overlap [expr {min($xmax, [lindex $span 1]) - max($xmin, [lindex $span 0])}]
      if {$overlap > 0} {
        incr covered $overlap
      }
    }
  }
  return $covered
}

# Global placement leaves some cells over macros and blockages, which the
# legalizer moves out, so only cells on a free site count for reach.
proc site_free {x y} {
  global rows fixed
  foreach row_entry $rows {
    lassign $row_entry ymin ymax row_xmin row_xmax
    if {$y < $ymin || $y >= $ymax} continue
    if {$x < $row_xmin || $x >= $row_xmax} continue
    if {[dict exists $fixed $ymin]} {
      foreach span [dict get $fixed $ymin] {
        if {[lindex $span 0] <= $x && $x < [lindex $span 1]} {
          return 0
        }
      }
    }
    return 1
  }
  return 0
}

# Runs are tried on the rows and site columns around the point, nearest
# first by a cost that weighs covered cells against distance.
proc find_run {x y} {
  global rows row_height site_width dbu spare_search group_width
  set reach [expr {round($spare_search * $dbu)}]
  set best ""
  foreach row_entry $rows {
    lassign $row_entry ymin
    set dy [expr {abs($ymin + $row_height / 2 - $y)}]
    if {$dy > $reach} continue
    set start [expr {(($x - $group_width / 2 - $reach) / $site_width) * $site_width}]
    for {set xmin $start} {$xmin <= $x + $reach - $group_width / 2} {incr xmin [expr {4 * $site_width}]} {
      set cost [run_cost $row_entry $xmin]
      if {$cost < 0} continue
      set dx [expr {abs($xmin + $group_width / 2 - $x)}]
      set score [expr {$cost * 4 + $dx + $dy}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $row_entry $xmin]
      }
    }
  }
  return $best
}

# POINTS
# The grid covers the core of the L. Extra points stand around the register
# centroid of each unit named in spare_dense_units.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list $x $y grid]
  }
}
foreach entry $spare_dense_units {
  lassign $entry label pattern count
  set sum_x 0
  set sum_y 0
  set found 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] ix iy
    incr sum_x $ix
    incr sum_y $iy
    incr found
  }
  if {!$found} {
    error "no register matches $pattern for the spare groups of $label"
  }
  set cx [expr {$sum_x / $found}]
  set cy [expr {$sum_y / $found}]
  puts [format "SPARE %s: %d registers around (%.1f, %.1f)" $label $found [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  set spread [expr {round($spare_dense_spread * $dbu)}]
  for {set index 0} {$index < $count} {incr index} {
    set angle [expr {6.283185 * $index / $count}]
    lappend points [list [expr {round($cx + $spread * cos($angle))}] [expr {round($cy + $spread * sin($angle))}] $label]
  }
}

# PLACE AND CONNECT
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set report [open $build_dir/global_place/spare_groups.txt w]
set group 0
set dropped 0
set centers {}
proc place_group {x y label} {
  global block dbu group group_masters report centers clock_net scan_enable_net
  set run [find_run $x $y]
  if {$run eq ""} {
    return 0
  }
  lassign $run score row_entry xmin
  lassign $row_entry ymin ymax row_xmin row_xmax orient
  set prefix [format "spare_%03d" $group]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  set cursor $xmin
  foreach entry $group_masters {
    lassign $entry suffix master_name
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    $inst setOrient $orient
    $inst setLocation $cursor $ymin
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {$suffix eq "tie"} {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      } elseif {[string match flop* $suffix]} {
        switch $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable_net }
          D { $iterm connect $tie_net }
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    # Flops stay free of dont-touch, because the tree builder and hold
    # repair must connect their clock and scan pins.
    if {![string match flop* $suffix]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  puts $report [format "%s %.3f %.3f %s" $prefix [expr {double($xmin) / $dbu}] [expr {double($ymin) / $dbu}] $label]
  add_to_rows fixed $xmin $ymin $cursor $ymax
  lappend centers [list [expr {($xmin + $cursor) / 2}] [expr {$ymin + 135}]]
  incr group
  return 1
}

set die [$block getDieArea]
set notch_x [expr {[$die xMax] - round($notch_width_share * [$die dx])}]
set notch_y [expr {[$die yMax] - round($notch_height_share * [$die dy])}]
foreach point $points {
  lassign $point x y label
  if {$x > $notch_x && $y > $notch_y} continue
  if {![place_group $x $y $label]} {
    incr dropped
    if {$label ne "grid"} {
      error "no free run for the spare groups of $label"
    }
  }
}

# REACH
# Where the macros leave a gap in the grid, groups are added at the worst
# placed cells until every cell lies within the reach less the margin that
# legalization may take.
set bin [expr {2 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] ix iy
  if {![site_free $ix $iy]} continue
  dict set bins [expr {$ix / $bin}],[expr {$iy / $bin}] 1
}
set limit [expr {round(($spare_reach - $spare_reach_margin) * $dbu)}]
set added 0
while {$added < $spare_max_added} {
  set worst 0
  foreach key [dict keys $bins] {
    lassign [split $key ,] bx by
    set x [expr {$bx * $bin + $bin / 2}]
    set y [expr {$by * $bin + $bin / 2}]
    set nearest ""
    foreach center $centers {
      set distance [expr {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
  if {$worst <= $limit} break
  if {![place_group {*}$worst_point reach]} {
    lassign $worst_point x y
    puts [format "SPARE no free run near (%.1f, %.1f), %.1f um from the nearest group" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($worst) / $dbu}]]
    dict unset bins [expr {$x / $bin}],[expr {$y / $bin}]
    continue
  }
  incr added
}
close $report
global_connect
puts [format "SPARE groups %d (%d grid points without a free run, %d added for reach), %d cells each, %.2f um long" \
  $group $dropped $added [llength $group_masters] [expr {double($group_width) / $dbu}]]
