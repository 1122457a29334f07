source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/metal_eco
file mkdir $stage_dir
source $project_dir/flow/libraries.tcl
read_db $build_dir/final/$design.odb
set block [ord::get_db_block]

# HOOK NETS
# The table gives every net of the routed netlist that carries one of the
# base RTL's signals, proved equal to it, with its polarity and pins.
set hooks [dict create]
set table [open $::env(ECO_NETS_TABLE)]
gets $table header
while {[gets $table line] >= 0} {
  lassign [split $line \t] signal net polarity driver loads
  dict lappend hooks $signal [list $net $polarity $driver $loads]
}
close $table
foreach signal {decode_error decode_commit decode_staging sram_write_enable reset} {
  if {![dict exists $hooks $signal]} {
    error "no net carries $signal"
  }
}
set inst_of [dict create]
foreach inst [$block getInsts] {
  dict set inst_of [string map {\\ {}} [$inst getName]] $inst
}
proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name of the table is not in the database"
  }
  return $net
}
proc pin_location {pin} {
  lassign [[dict get $::inst_of [lindex [split $pin /] 0]] getLocation] x y
  list $x $y
}

# The root of a signal is the net whose driver is not a buffer of another net
# that carries it. Its loads, the buffers among them, are moved to the gated
# net.
proc root_net {signal} {
  set names [lmap entry [dict get $::hooks $signal] { lindex $entry 0 }]
  set roots {}
  foreach entry [dict get $::hooks $signal] {
    lassign $entry net polarity driver
    set driver_inst [dict get $::inst_of [lindex [split $driver /] 0]]
    set fed_by_copy 0
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} {
        set fed_by_copy 1
      }
    }
    if {!$fed_by_copy} {
      lappend roots $entry
    }
  }
  if {[llength $roots] != 1} {
    error "$signal has [llength $roots] root nets, where the patch is made for one"
  }
  return [lindex $roots 0]
}

# SPARE GROUPS
# The groups are ranked by their distance from the pins that the patch
# joins. The group of rank ECO_GROUP_RANK takes the new register and its
# next state, and the next group the commit and error gates, so that no
# spare row has to carry every patched net on its M2 tracks. The next rank
# is tried where these cannot be routed without moving another wire.
set anchors {}
foreach signal {decode_error decode_commit decode_staging} {
  lassign [root_net $signal] net polarity driver loads
  foreach pin [concat $driver $loads] {
    lappend anchors [pin_location $pin]
  }
}
set sum_x 0
set sum_y 0
foreach anchor $anchors {
  incr sum_x [lindex $anchor 0]
  incr sum_y [lindex $anchor 1]
}
set anchor_x [expr {$sum_x / [llength $anchors]}]
set anchor_y [expr {$sum_y / [llength $anchors]}]
set ranked {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_tie$} [$inst getName] -> prefix]} continue
  lassign [$inst getLocation] x y
  lappend ranked [list $prefix [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]]
}
set rank [expr {[info exists ::env(ECO_GROUP_RANK)] ? $::env(ECO_GROUP_RANK) : 0}]
set ranked [lsort -integer -index 1 $ranked]
lassign [lindex $ranked $rank] group best_distance
lassign [lindex $ranked [expr {$rank + 1}]] decode_group decode_distance
puts [format "METAL ECO groups %s and %s, rank %d, %.1f and %.1f um from the patched pins' centroid" \
  $group $decode_group $rank [expr {$best_distance / 1000.0}] [expr {$decode_distance / 1000.0}]]

# Nearest net of a signal in one polarity to the group, or none
proc nearest_net {signal wanted} {
  lassign [[$::block findInst ${::group}_tie] getLocation] gx gy
  set best ""
  foreach entry [dict get $::hooks $signal] {
    lassign $entry net polarity driver
    if {$polarity ne $wanted} continue
    lassign [pin_location $driver] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# PATCH
# The new register is the group's first spare flop. Its QN is the inverse of
# staging_valid and already carries its scan hop, so only D and the loads of
# QN change:
#   valid            = INV(QN)
#   next state       = AO32(valid, write_enable_n, reset_n, staging, reset_n)
#   commit           = AND2(decode_commit, valid)
#   refused_n        = NAND2(decode_commit, QN)
#   decode_error     = its old net with the refusal added, in its polarity
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}
set used {}
set tie_nets {}
proc spare {suffix {group ""}} {
  if {$group eq ""} {
    set group $::group
  }
  set inst [$::block findInst ${group}_$suffix]
  if {$inst eq "NULL"} {
    error "spare ${group}_$suffix is missing"
  }
  set tie_net [$::block findNet ${group}_low]
  $tie_net setDoNotTouch 0
  touch $tie_net
  lappend ::tie_nets $tie_net
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $tie_net} {
      $iterm disconnect
    }
  }
  lappend ::used [$inst getName]
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  touch $net
  return $net
}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set flop [spare flop0]
set valid_n [[$flop findITerm QN] getNet]
touch $valid_n
set valid [new_net staging_valid]
set inverter [spare invx2_r0]
join_pin $inverter A $valid_n
join_pin $inverter Y $valid

# Inputs of the next state in the polarity that the AO32 takes, inverted by a
# spare where no net of that polarity is proved
set inverter_index 1
proc hook_net {signal wanted} {
  set name [nearest_net $signal $wanted]
  if {$name ne ""} {
    return [net_of $name]
  }
  set other [nearest_net $signal [expr {$wanted eq "same" ? "inverted" : "same"}]]
  set inverter [spare invx2_r$::inverter_index]
  incr ::inverter_index
  set net [new_net ${signal}_$wanted]
  join_pin $inverter A [net_of $other]
  join_pin $inverter Y $net
  return $net
}
set staging [hook_net decode_staging same]
set write_enable_n [hook_net sram_write_enable inverted]
set reset_n [hook_net reset inverted]
set next_state [new_net staging_valid_next]
set next_gate [spare ao32x1_r0]
join_pin $next_gate A1 $valid
join_pin $next_gate A2 $write_enable_n
join_pin $next_gate A3 $reset_n
join_pin $next_gate B1 $staging
join_pin $next_gate B2 $reset_n
join_pin $next_gate Y $next_state
join_pin $flop D $next_state

# Gated commit and the refusal, at the root nets of decode_commit and
# decode_error
lassign [root_net decode_commit] commit_name commit_polarity
if {$commit_polarity ne "same"} {
  error "decode_commit is proved only inverted, where the patch takes it as it is"
}
set commit [net_of $commit_name]
set commit_loads [input_pins $commit]
set gated_commit [new_net commit]
set refused_n [new_net commit_refused_n]
set commit_gate [spare and2x2_r0 $decode_group]
join_pin $commit_gate A $commit
join_pin $commit_gate B $valid
join_pin $commit_gate Y $gated_commit
set refusal_gate [spare nand2x1_r0 $decode_group]
join_pin $refusal_gate A $commit
join_pin $refusal_gate B $valid_n
join_pin $refusal_gate Y $refused_n
foreach iterm $commit_loads {
  $iterm disconnect
  $iterm connect $gated_commit
}

lassign [root_net decode_error] error_name error_polarity
set decode_error [net_of $error_name]
set error_loads [input_pins $decode_error]
set new_error [new_net decode_error]
if {$error_polarity eq "inverted"} {
  # !error_new = !error AND !(commit AND !valid)
  set error_gate [spare and2x2_l0 $decode_group]
  join_pin $error_gate A $decode_error
  join_pin $error_gate B $refused_n
} else {
  # error_new = error OR NOT refused_n
  set error_gate [spare ao21x1_r0 $decode_group]
  join_pin $error_gate A1 $commit
  join_pin $error_gate A2 $valid_n
  join_pin $error_gate B $decode_error
}
join_pin $error_gate Y $new_error
foreach iterm $error_loads {
  $iterm disconnect
  $iterm connect $new_error
}
touch $commit
touch $decode_error

foreach tie_net $tie_nets {
  $tie_net setDoNotTouch 1
}

# UNROUTE THE CHANGED NETS
# Their wiring is made again in the scratch session, and every other wire
# stays as the base routed it. Nets that only gain a load keep their wiring
# as the router's start: with every changed net unrouted, the spare rows'
# few free M2 tracks left 12 to 16 shorts at the first six groups.
set gaining [list [$staging getName] [$write_enable_n getName] [$reset_n getName] [$valid_n getName]]
set list_file [open $stage_dir/touched_nets.txt w]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $name ni $gaining} {
    odb::dbWire_destroy $wire
  }
  puts $list_file $name
}
close $list_file
set report [open $stage_dir/patch.rpt w]
puts $report "group $group $decode_group"
puts $report [format "rank %d, %.1f um from the patched pins' centroid" $rank [expr {$best_distance / 1000.0}]]
puts $report "spares used [llength $used]: [join $used { }]"
puts $report "nets rewired [dict size $touched]: [join [dict keys $touched] { }]"
close $report
puts "METAL ECO [llength $used] spares used, [dict size $touched] nets to route again"

# SAVE
write_db $stage_dir/patched.odb
write_def $stage_dir/patched.def
write_verilog $stage_dir/$design.v
