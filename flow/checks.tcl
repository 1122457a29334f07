# Reads an SDC and stops on any object or exception that matches nothing.
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  if {[regexp -line {not found|does nothing|matches nothing} $messages line]} {
    error "$file: $line"
  }
}

# Stops on unconstrained endpoints, unclocked registers and other setup faults.
proc require_constrained {} {
  with_output_to_variable messages { check_setup -verbose }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "timing setup is incomplete"
  }
}

# Stops on a supply pin without a net and on a macro that is not placed.
proc require_supplies_and_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not placed"
    }
  }
}
