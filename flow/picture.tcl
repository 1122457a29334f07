source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final/$design.def

# PICTURE
# The routed block without its supply wires and fillers, so that the macros,
# the pins on the edges and the empty notch stay readable when scaled down.
# The image covers the die at a fixed scale, so the spare groups can be
# marked on it afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set resolution 0.08
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $build_dir/layout.png

# SPARE GROUPS
# Each group is drawn 3 um tall so that it shows at the README's scale.
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
  set box [$inst getBBox]
  if {![dict exists $groups $group]} {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $groups $group] xmin ymin xmax ymax
  dict set groups $group [list [expr {min($xmin, [$box xMin])}] $ymin [expr {max($xmax, [$box xMax])}] $ymax]
}
set height [expr {[$die yMax] / double($dbu)}]
set draw [open $build_dir/spares.draw w]
dict for {group box} $groups {
  lassign $box xmin ymin xmax ymax
  set middle [expr {($ymin + $ymax) / 2.0 / $dbu}]
  puts $draw [format "fill cyan rectangle %d,%d %d,%d" \
    [expr {round($xmin / double($dbu) / $resolution)}] [expr {round(($height - $middle - 1.5) / $resolution)}] \
    [expr {round($xmax / double($dbu) / $resolution)}] [expr {round(($height - $middle + 1.5) / $resolution)}]]
}
close $draw
