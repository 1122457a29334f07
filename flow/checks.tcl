# Reads an SDC, into a mode where one is named, and stops on any object or
# exception that matches nothing.
# The timer settings that the tool's make include names are applied with
# every SDC, so that each stage times the design as sign-off does.
proc read_constraints {file {mode ""}} {
  set mode_option [expr {$mode eq "" ? {} : [list -mode $mode]}]
  with_output_to_variable messages { read_sdc {*}$mode_option $file }
  puts -nonewline $messages
  if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $messages line]} {
    error "$file: $line"
  }
  if {[info exists ::env(TIMER_SETTINGS)]} {
    uplevel #0 [list source $::env(TIMER_SETTINGS)]
  }
}

# The flow reads the functional constraints with scan_en set free, so that the
# shift paths into the scan inputs get hold repair in the same session.
# scan_en itself gets the budget of shift mode, its 4 ns input delay and the
# 10 ns shift period with both trees counted, to the pclk flops as well, so
# that repair does not build its tree for the core clock.
proc read_flow_constraints {} {
  global project_dir
  read_constraints $project_dir/constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$::core_edge -max 4000 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}

# Stops on unconstrained endpoints, unclocked registers and other setup faults.
proc require_constrained {} {
  with_output_to_variable messages { check_setup -verbose }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "timing setup is incomplete"
  }
}

# Stops on a supply pin without a net, and on a macro that is unplaced,
# overlaps another, leaves the die or reaches into the notch.
proc require_supplies_and_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set notch_x [expr {[$die xMax] - round(($::notch_width_share) * [$die dx])}]
  set notch_y [expr {[$die yMax] - round(($::notch_height_share) * [$die dy])}]
  set macros {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
        || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
      error "macro [$inst getName] leaves the L"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macro [$inst getName] overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
}
