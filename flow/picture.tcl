source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/detail_place/$design.def

# PICTURE
# Supply wires are hidden, so the placement and the macros stay readable.
save_image -width 2000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/layout.png
