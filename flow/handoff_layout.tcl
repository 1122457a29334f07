source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
source $project_dir/flow/handoff_design.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$handoff_stage/$design.def

# LAYOUT VIEW
# The abstract as written blocks the notch on every layer. The Makefile cuts
# its obstructions back to the L.
file mkdir $handoff_dir/work
write_abstract_lef $handoff_dir/work/$design.lef

# NETLIST
# Taps and fillers have no function, so the netlist leaves them out. The GDS
# and the LEF keep them.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $handoff_dir/$design.v
