# ROUTED DESIGN FOR THE TIMING VIEWS
# The views are timed as sign-off times the block: the routed DEF in a fresh
# session with the libraries of one corner only.
# The hand-off views come from the stage that HANDOFF_STAGE names, the
# recovered base or the metal-only ECO.
set handoff_stage [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "final"}]
proc read_routed_design {corner {stage final}} {
  global tech_lef cell_lefs macro_lefs macro_libraries build_dir design
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach library [concat [set ::${corner}_libraries] $macro_libraries] {
    if {[string match {*_SEQ_*} [file tail $library]]} {
      set library [clock_gate_library $library]
    }
    read_liberty $library
  }
  read_def $build_dir/$stage/$design.def
}

# CLOCK GATES
# OpenSTA passes no edge through a clock gate whose enable or test enable is
# held at 1 while the gated clock's fall arc carries its enable condition, so
# in shift mode every gated register would be left unclocked. A run-time copy
# of the sequential library drops that condition from the arc.
proc clock_gate_library {library} {
  set copy_dir $::build_dir/handoff/work/session_[pid]
  file mkdir $copy_dir
  set copy $copy_dir/[file tail $library]
  set source_file [open $library]
  set text [read $source_file]
  close $source_file
  regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text
  set copy_file [open $copy w]
  puts -nonewline $copy_file $text
  close $copy_file
  return $copy
}

# CONSTRAINT CHECKS
# OpenROAD's timer writes its messages to a file by redirection. A constraint
# that matches nothing, and any endpoint left unconstrained, stop the view.
proc read_view_constraints {sdc messages} {
  read_sdc $sdc > $messages
  set message_file [open $messages]
  set text [read $message_file]
  close $message_file
  puts -nonewline $text
  if {[regexp -line {^.*(not found|does nothing|matches nothing).*$} $text line]} {
    error "$sdc: $line"
  }
  check_setup -verbose > $messages.setup
  set message_file [open $messages.setup]
  set text [read $message_file]
  close $message_file
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    error "$sdc: timing setup is incomplete"
  }
}
