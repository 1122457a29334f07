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
save_image -width 2400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $build_dir/layout.png
