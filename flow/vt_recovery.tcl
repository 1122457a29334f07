source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/final
file mkdir $stage_dir
set start_time [clock seconds]
set_thread_count $thread_count

# LIBRARIES, MODES AND SCENES
# Both modes are timed at the three corners that sign-off times, each pair in
# a scene of its own, on the wires extracted from the ECO's database. Each
# scene takes the libraries of its corner only. The fast libraries are read
# first, because the RVT ones give some XOR and XNOR cells an arc that the
# other corners lack, and a scene keeps only the arcs of the first library
# that names a cell.
set corners {fast typical slow}
set modes {func scan_shift}
foreach corner $corners {
  foreach library [concat [set ${corner}_libraries] $macro_libraries] {
    read_liberty $library
  }
}
read_db $build_dir/eco/$design.odb
set ::clock_tree_built 1
source $project_dir/flow/checks.tcl
foreach mode $modes {
  read_constraints $project_dir/constraints/$mode.sdc $mode
}
read_spef -name wires $build_dir/eco/$design.spef
set scenes {}
foreach mode $modes {
  foreach corner {slow typical fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [set ${corner}_libraries] $macro_libraries] -spef wires
    lappend scenes ${mode}_$corner
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]

set report [open $stage_dir/vt_recovery.rpt w]
proc note {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# CELL LEAKAGE
# Leakage at the slow corner, where the SoC's budget is set, and a nominal
# delay of each cell, both read from Liberty.
set leakage [dict create]
set nominal_delay [dict create]
set table [open $build_dir/cell_leakage.tsv]
gets $table header
if {[lrange [split $header \t] 0 2] ne {master leakage_pw_slow delay_ps_slow}} {
  error "cell_leakage.tsv: unexpected header $header"
}
while {[gets $table line] >= 0} {
  lassign [split $line \t] master leakage_slow delay_slow
  dict set leakage $master $leakage_slow
  dict set nominal_delay $master $delay_slow
}
close $table

# The timer gives INF for a pin that no path reaches.
proc number {value} {
  if {[string is double -strict $value]} {
    return [expr {double($value)}]
  }
  if {$value eq "INF"} {
    return 1e30
  }
  if {$value eq "-INF"} {
    return -1e30
  }
  error "not a number: $value"
}

# ENDPOINT SLACKS
# Slack of every endpoint under the limit in one scene, in ps.
proc endpoint_slacks {side scene limit {to {}}} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene {*}$to -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# FLOORS
# Setup: no endpoint at or above the floor falls under it, and none under it
# loses anything. At SS in functional mode the floor is 30 ps, the 20 ps
# setup margin and the 10 ps by which the flow may read off sign-off. Hold:
# every endpoint keeps 15 ps, or its own slack where that is less. In every
# scene the floor is also raised to the scene's starting worst slack plus a
# guard, so that no worst-slack item of sign-off can get worse. The setup
# guard is the 10 ps by which the flow may read a path better than sign-off:
# the reset synchronizers' bypass cells, for one, leave the flow 11 ps
# optimistic on the paths behind them. Sign-off gives the paths to output
# ports items of their own, so output ports get floors of their own in the
# same way.
proc worst_slack {side scene {to {}}} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene {*}$to -sort_by_slack] 0]
  return [get_property $path slack]
}
# RESET PATHS
# Sign-off's timer keeps the arc from each reset pin through its
# synchronizer's bypass cell, which test_mode masks, and carries that arc's
# slow transition on into the reset tree. The flow's timer drops the arc and
# reads the paths behind the bypass about 11 ps better, so their endpoints'
# setup floors are raised by that much.
set reset_endpoints [dict create]
foreach bypass [get_cells *_reset_synchronizer.u_reset_bypass.u_cell] {
  foreach pin [get_fanout -from [get_pins -of_objects $bypass -filter "direction==output"] -flat -endpoints_only] {
    dict set reset_endpoints $pin 1
  }
}
note "reset paths end at [dict size $reset_endpoints] endpoints"

set floors [dict create]
set start_slacks [dict create]
foreach scene $scenes {
  foreach side {max min} {
    set base [expr {$side eq "max" ? $recovery_setup_floor : $recovery_hold_floor}]
    set guard [expr {$side eq "max" ? $recovery_setup_guard : $recovery_hold_guard}]
    set worst [worst_slack $side $scene]
    set output_worst [worst_slack $side $scene [list -to [all_outputs]]]
    set floor [expr {max($base, $worst + $guard)}]
    set output_floor [expr {max($base, $output_worst + $guard)}]
    dict set floors $scene $side [list $floor $output_floor]
    dict set floors $scene start_$side [list $worst $output_worst]
    set reset_guard [expr {$side eq "max" ? $recovery_reset_guard : 0}]
    dict set start_slacks $scene $side [dict merge [endpoint_slacks $side $scene [expr {$floor + $reset_guard}]] \
      [endpoint_slacks $side $scene $output_floor [list -to [all_outputs]]]]
  }
  lassign [dict get $floors $scene start_max] setup_worst output_setup_worst
  lassign [dict get $floors $scene start_min] hold_worst output_hold_worst
  note [format "start %-20s setup %8.2f ps, to outputs %8.2f ps  hold %7.2f ps, to outputs %7.2f ps" \
    $scene $setup_worst $output_setup_worst $hold_worst $output_hold_worst]
}

# Endpoints under their floor now, with the shortfall in ps.
proc floor_misses {} {
  set misses {}
  foreach scene $::scenes {
    foreach side {max min} {
      lassign [dict get $::floors $scene $side] floor output_floor
      set start [dict get $::start_slacks $scene $side]
      set reset_guard [expr {$side eq "max" ? $::recovery_reset_guard : 0}]
      set slacks [dict merge [endpoint_slacks $side $scene [expr {$floor + $reset_guard}]] \
        [endpoint_slacks $side $scene $output_floor [list -to [all_outputs]]]]
      dict for {pin slack} $slacks {
        if {[get_property $pin is_port]} {
          set pin_floor $output_floor
        } elseif {[dict exists $::reset_endpoints $pin]} {
          set pin_floor [expr {$floor + $reset_guard}]
        } else {
          set pin_floor $floor
        }
        set required [expr {[dict exists $start $pin] ? min($pin_floor, [dict get $start $pin]) : $pin_floor}]
        if {$slack < $required - $::recovery_slack_tolerance} {
          lappend misses [list $scene $side $pin [expr {$required - $slack}]]
        }
      }
    }
  }
  return $misses
}

# CELLS LEFT AS BUILT
# The spare cells, whose flavor is a base layer that an ECO cannot change,
# the clock tree with the SRAM clock buffers and the clock gates, the
# scan_en tree, and the synchronizer flops, whose resolution time rests on
# their flavor. The other flops stay too: each flavor loads the tree
# differently at the clock pin, so a swap would move the clock arrival of
# every register on the leaf, the port budgets' reference among them. Also every cell in the fan-in or fan-out of an SRAM pin
# whose slack is within the window of its check at any corner, since the
# SRAM views are typical only and their checks take no derate.
set kept [dict create]
set kept_reasons [dict create]
proc keep {name reason} {
  if {![dict exists $::kept $name]} {
    dict set ::kept $name $reason
    dict incr ::kept_reasons $reason
  }
}
set cell_of [dict create]
foreach cell [get_cells *] {
  dict set cell_of [get_full_name $cell] $cell
}
proc keep_tree {port pattern reason} {
  set frontier [list [[$::block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp $pattern [[$inst getMaster] getName]]} continue
        keep [$inst getName] $reason
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
keep_tree clk {^(BUF|HB|INV|ICG)} clock_tree
keep_tree pclk {^(BUF|HB|INV|ICG)} clock_tree
keep_tree scan_en {^(BUF|HB|INV)} scan_enable_tree
dict for {name cell} $cell_of {
  if {[string match spare_* $name]} {
    keep $name spare
  } elseif {[string match *_synchronizer.* $name]} {
    keep $name synchronizer
  } elseif {[get_property $cell is_sequential]} {
    keep $name flop
  }
}
foreach macro [get_cells -filter "ref_name=~fakeram*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
    set setup_slack [number [get_property $pin slack_max]]
    set hold_slack [number [get_property $pin slack_min]]
    if {$setup_slack >= $recovery_sram_window && $hold_slack >= $recovery_sram_window} continue
    if {[get_property $pin direction] eq "input"} {
      set cone [get_fanin -to $pin -flat -only_cells]
    } else {
      set cone [get_fanout -from $pin -flat -only_cells]
    }
    foreach cell $cone {
      if {![string match fakeram* [get_property $cell ref_name]]} {
        keep [get_full_name $cell] sram_path
      }
    }
  }
}
dict for {reason count} $kept_reasons {
  note "left as built: $count cells ($reason)"
}

# SAME SIZE AND PINS
# A swap moves no wire only if the two flavors share the cell's outline and
# every pin shape. Each pair of masters is compared once.
set same_footprint [dict create]
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort -index 0 $shapes]
}
proc footprint_matches {from to} {
  set key $from/$to
  if {![dict exists $::same_footprint $key]} {
    set db [ord::get_db]
    set from_master [$db findMaster $from]
    set to_master [$db findMaster $to]
    set matches [expr {$to_master ne "NULL"
      && [$from_master getWidth] == [$to_master getWidth] && [$from_master getHeight] == [$to_master getHeight]
      && [pin_shapes $from_master] eq [pin_shapes $to_master]}]
    dict set ::same_footprint $key $matches
    if {!$matches} {
      note "no swap from $from to $to: outline or pins differ"
    }
  }
  return [dict get $::same_footprint $key]
}

# CANDIDATES
# A candidate is a logic cell in a flavor below RVT. Each step raises a cell
# by one flavor, SLVT to LVT before LVT to RVT, since the first saves far
# more leakage per ps at SS.
proc flavor_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    return $flavor
  }
  return ""
}
proc with_flavor {master flavor} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$flavor
}
set original [dict create]
dict for {name cell} $cell_of {
  set master [get_property $cell ref_name]
  if {[flavor_of $master] eq "" || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  dict set original $name $master
}

# Worst setup slack through a cell, over all scenes, in ps.
proc cell_slack {cell} {
  set slack 1e30
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [expr {min($slack, [number [get_property $pin slack_max]])}]
  }
  return $slack
}

# The delay that a swap adds, from the cell's present delay and the two
# flavors' nominal delays. Tie cells have no delay.
proc present_delay {cell master} {
  set output_arrival -1e30
  set input_arrival -1e30
  foreach pin [get_pins -of_objects $cell] {
    set arrival [number [get_property $pin arrival_max]]
    if {abs($arrival) > 1e6} continue
    if {[get_property $pin direction] eq "output"} {
      set output_arrival [expr {max($output_arrival, $arrival)}]
    } else {
      set input_arrival [expr {max($input_arrival, $arrival)}]
    }
  }
  set delay [expr {$output_arrival - $input_arrival}]
  if {$delay <= 0 || $delay > 1000} {
    set delay [dict get $::nominal_delay $master]
  }
  return $delay
}

proc has_delay {master} {
  return [expr {[dict exists $::nominal_delay $master] && [string is double -strict [dict get $::nominal_delay $master]]}]
}

proc delay_change {cell from to} {
  return [expr {[present_delay $cell $from] * ([dict get $::nominal_delay $to] / [dict get $::nominal_delay $from] - 1.0)}]
}

proc delay_cost {cell from to} {
  if {![has_delay $from] || ![has_delay $to]} {
    return 0.1
  }
  return [expr {max(0.1, [delay_change $cell $from $to])}]
}

proc swap {name master} {
  if {![replace_cell [dict get $::cell_of $name] $master]} {
    error "replace_cell $name $master failed"
  }
}

# Cells of this round that may cause a floor miss: those on the missing
# path, the loads on its nets, and flops on its clock leaves.
proc suspects {scene side pin round_cells} {
  set path [lindex [find_timing_paths -path_delay $side -scenes $scene -to $pin] 0]
  set found {}
  set nets {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {![get_property $point_pin is_port]} {
      set name [get_full_name [get_property $point_pin instance]]
      if {[dict exists $round_cells $name]} {
        lappend found $name
      }
    }
    set net [get_property $point_pin net]
    if {$net ni {"" NULL}} {
      lappend nets $net
    }
  }
  foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[get_property $end is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_property $end instance] -filter "is_register_clock"] {
      lappend nets [get_property $clock_pin net]
    }
  }
  foreach net [lsort -unique $nets] {
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set name [get_full_name [get_property $load instance]]
      if {[dict exists $round_cells $name]} {
        lappend found $name
      }
    }
  }
  return [lsort -unique $found]
}

# STEPS
# A cell is chosen only if its slack leaves the setup floor of functional
# mode at SS, not just the 30 ps, so few swaps are taken back.
set selection_floor [lindex [dict get $floors func_slow max] 0]
set swapped [dict create]
set round 0
foreach step $recovery_steps {
  lassign $step from_flavor to_flavor
  set refused [dict create]
  foreach factor $recovery_guard_factors {
    incr round

    # Eligible cells, best leakage saved per ps first
    set choices {}
    dict for {name first} $original {
      if {[dict exists $kept $name] || [dict exists $refused $name]} continue
      set cell [dict get $cell_of $name]
      set master [get_property $cell ref_name]
      if {[flavor_of $master] ne $from_flavor} continue
      set target [with_flavor $master $to_flavor]
      if {$target in $recovery_unlike_masters} continue
      if {![dict exists $leakage $target] || ![footprint_matches $master $target]} continue
      set saving [expr {[dict get $leakage $master] - [dict get $leakage $target]}]
      if {$saving <= 0} continue
      set cost [delay_cost $cell $master $target]
      if {[cell_slack $cell] - $factor * $cost < $selection_floor} continue
      lappend choices [list $name $master $target [expr {$saving / $cost}] $cost $saving]
    }
    set round_cells [dict create]
    foreach choice [lsort -real -decreasing -index 3 $choices] {
      lassign $choice name master target
      swap $name $target
      dict set round_cells $name $choice
    }
    set tried [dict size $round_cells]

    # Take back the least efficient suspects of each miss until every
    # endpoint is on its floor again. The delay costs are estimates, so
    # after the first few passes every suspect of a miss is taken back.
    set pass 0
    set taken_back 0
    while {[llength [set misses [floor_misses]]]} {
      incr pass
      if {$pass > $recovery_max_passes} {
        error "round $round: floor misses remain after $recovery_max_passes passes"
      }
      set undo [dict create]
      set miss_kinds [dict create]
      foreach miss $misses {
        lassign $miss scene side pin shortfall
        set found [suspects $scene $side $pin $round_cells]
        if {![llength $found]} {
          foreach cell [get_fanin -to $pin -flat -only_cells] {
            set name [get_full_name $cell]
            if {[dict exists $round_cells $name]} {
              lappend found $name
            }
          }
        }
        if {![llength $found]} {
          error "round $round: [get_full_name $pin] misses its $side floor in $scene by $shortfall ps with no swap of this round in its fan-in"
        }
        dict incr miss_kinds "$scene $side"
        set ranked [lsort -real -increasing -index 1 [lmap name $found { list $name [lindex [dict get $round_cells $name] 3] }]]
        set recovered 0.0
        foreach entry $ranked {
          set name [lindex $entry 0]
          dict set undo $name 1
          set recovered [expr {$recovered + [lindex [dict get $round_cells $name] 4]}]
          if {$side eq "max" && $pass <= $recovery_partial_passes && $recovered >= $shortfall + $recovery_hold_guard} break
        }
      }
      foreach name [dict keys $undo] {
        swap $name [lindex [dict get $round_cells $name] 1]
        dict unset round_cells $name
        dict set refused $name 1
        incr taken_back
      }
      note "round $round pass $pass: [llength $misses] floor misses ([join [lmap {kind count} $miss_kinds { string cat $kind " " $count }] {, }]), [dict size $undo] swaps taken back, [expr {[clock seconds] - $start_time}] s"
    }
    set saved 0.0
    dict for {name choice} $round_cells {
      dict set swapped $name [lindex $choice 2]
      set saved [expr {$saved + [lindex $choice 5]}]
    }
    note [format "round %d: %s to %s, slack over floor at least %g times the cost: %d swapped, %d taken back, %.1f uW saved at SS, %d s" \
      $round $from_flavor $to_flavor $factor $tried $taken_back [expr {$saved * 1e-6}] [expr {[clock seconds] - $start_time}]]
  }
}

# SETUP ITEMS OF THE LAST RELEASE
# The recovery keeps each endpoint's own slack, but a layout change ahead of
# it can leave sign-off's worst setup items under the last release's. Where
# a scene's worst setup slack reads under its item of the last release plus
# a guard, the cells of the worst path are taken one flavor down, the
# largest estimated gain first. A swap that gains the
# endpoint nothing or puts any endpoint under its floor is taken back. The
# faster flavors have larger input pins, so the floors guard the paths
# next to each swap.
proc faster_flavor {flavor} {
  return [dict get {R L L SL} $flavor]
}

proc worst_register_path {scene} {
  foreach path [find_timing_paths -path_delay max -scenes $scene -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {![get_property [get_property $path endpoint] is_port]} {
      return $path
    }
  }
  error "$scene: no setup path ends at a register"
}

proc worst_output_path {scene} {
  set path [lindex [find_timing_paths -path_delay max -scenes $scene -to [all_outputs] -sort_by_slack] 0]
  if {$path eq ""} {
    error "$scene: no setup path ends at an output"
  }
  return $path
}

proc endpoint_slack {scene pin} {
  return [get_property [lindex [find_timing_paths -path_delay max -scenes $scene -to $pin] 0] slack]
}

proc restore_candidates {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {[dict exists $::kept $name] || ![dict exists $::original $name]} continue
    set master [get_property $cell ref_name]
    set flavor [flavor_of $master]
    if {$flavor eq "SL"} continue
    set target [with_flavor $master [faster_flavor $flavor]]
    if {![has_delay $master] || ![has_delay $target] || ![footprint_matches $master $target]} continue
    set gain [expr {-[delay_change $cell $master $target]}]
    lappend found [list $name $master $target $gain]
  }
  return [lsort -real -decreasing -index 3 $found]
}

# Output ports have setup items of their own, restored in the same way.
set restore_items {}
dict for {scene bar} $restore_setup_bars {
  lappend restore_items $scene register $bar
}
dict for {scene bar} $restore_output_setup_bars {
  lappend restore_items $scene output $bar
}
foreach {scene kind bar} $restore_items {
  set target [expr {$bar + $restore_setup_guard}]
  set refused [dict create]
  set restored 0
  while {1} {
    set path [worst_${kind}_path $scene]
    set pin [get_property $path endpoint]
    set before [get_property $path slack]
    if {$before >= $target} break
    set choice {}
    foreach candidate [restore_candidates $path] {
      if {![dict exists $refused [lindex $candidate 0]]} {
        set choice $candidate
        break
      }
    }
    if {$choice eq {}} {
      note [format "restore %-20s %s at %.2f ps, under its target of %.2f ps with no cell left to swap on its path" \
        $scene [get_full_name $pin] $before $target]
      break
    }
    lassign $choice name master faster
    swap $name $faster
    set after [endpoint_slack $scene $pin]
    if {$after <= $before + $recovery_slack_tolerance || [llength [floor_misses]]} {
      swap $name $master
      dict set refused $name 1
      note [format "restore %-20s %s to %s refused (%s %.2f to %.2f ps)" $scene $name $faster [get_full_name $pin] $before $after]
      continue
    }
    dict set swapped $name $faster
    incr restored
    note [format "restore %-20s %s to %s: %s %.2f to %.2f ps" $scene $name $faster [get_full_name $pin] $before $after]
  }
  note [format "restore %-20s worst setup to a%s %.2f ps against the last release's %.2f ps and a target of %.2f ps, %d swaps" \
    $scene [expr {$kind eq "output" ? "n output" : " register"}] [get_property [worst_${kind}_path $scene] slack] $bar $target $restored]
}

# RESULT
set changes [dict create]
set saved 0.0
set list_file [open $stage_dir/vt_recovery_swaps.tsv w]
dict for {name master} $swapped {
  set first [dict get $original $name]
  if {$first eq $master} continue
  dict incr changes "[flavor_of $first] to [flavor_of $master]"
  set saved [expr {$saved + [dict get $leakage $first] - [dict get $leakage $master]}]
  puts $list_file "$name\t$first\t$master"
}
close $list_file
dict for {change count} $changes {
  note "swapped $change: $count cells"
}
note [format "leakage saved at SS: %.1f uW" [expr {$saved * 1e-6}]]
foreach scene $scenes {
  foreach side {max min} {
    lassign [dict get $floors $scene start_$side] worst output_worst
    note [format "end   %-20s %s %8.2f ps (start %8.2f), to outputs %8.2f ps (start %8.2f)" $scene \
      [expr {$side eq "max" ? "setup" : "hold "}] [worst_slack $side $scene] $worst \
      [worst_slack $side $scene [list -to [all_outputs]]] $output_worst]
  }
}
if {[llength [floor_misses]]} {
  error "floor misses remain"
}

# FILL
# Fillers take the implant of their neighbours, so the gaps are filled again
# around the new flavors, as the routing stage fills them.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
note "run time [expr {[clock seconds] - $start_time}] s"
close $report

# SAVE
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v
