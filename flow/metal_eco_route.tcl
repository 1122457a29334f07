source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
set stage_dir $build_dir/metal_eco
set_thread_count $thread_count

# SCRATCH SESSION
# The router moves neighbouring wires and clock trunks even where they are
# fixed, so this session holds every routed net as special wiring, shape for
# shape, routes the nets that the patch changed, and writes a DEF from which
# only those nets' wiring is taken.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $stage_dir/patched.def
set block [ord::get_db_block]

set touched [dict create]
set list_file [open $stage_dir/touched_nets.txt]
foreach name [split [string trim [read $list_file]] \n] {
  dict set touched $name 1
}
close $list_file

# HELD NETS
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "METAL ECO $held nets held as special wiring, [dict size $touched] to route"

# ROUTE THE PATCHED NETS
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer
global_route -verbose
detailed_route -output_drc $stage_dir/drc.rpt \
  -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt
if {[file size $stage_dir/drc.rpt] > 0} {
  error "the patched nets do not route without violations beside the held wiring"
}

write_def $stage_dir/scratch.def
