source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/floorplan

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source $project_dir/flow/libraries.tcl
read_verilog $build_dir/synth/$design.v
link_design $design
set ::clock_tree_built 0
source $project_dir/flow/checks.tcl
read_flow_constraints
source $platform_dir/setRC.tcl

# OUTLINE
# The outline was sized at RTL freeze, from the synthesized cells and the
# macros at the starting utilization, and is fixed from then on. The box is
# box_aspect times as tall as wide where the soft buffer allows, because the
# vertical routing layers fill first, but never lower than the soft buffer
# standing in the bottom arm needs, nor narrower than the bank pairs need.
# The sizing is kept so that the log shows the utilization that the present
# netlist would start from.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
set box_area [expr {$l_area / (1.0 - $notch_width_share * $notch_height_share)}]
set sized_height [expr {max($min_height, sqrt($box_area * $box_aspect))}]
set sized_height [expr {ceil($sized_height / 0.54) * 0.54}]
set sized_width [expr {max($box_area / $sized_height, $min_column_width / (1.0 - $notch_width_share))}]
set sized_width [expr {ceil($sized_width / 0.27) * 0.27}]
lassign $frozen_outline width height
set notch_x [expr {round($width * (1.0 - $notch_width_share) / 0.054) * 0.054}]
set notch_y [expr {$height * (1.0 - $notch_height_share)}]
set l_outline [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "OUTLINE W %.3f H %.3f notch x %.3f y %.3f cells %.1f macros %.1f L %.1f start %.1f%% (sized now: W %.3f H %.3f)" \
  $width $height $notch_x $notch_y $cell_area $macro_area $l_outline \
  [expr {100.0 * ($cell_area + $macro_area) / $l_outline}] $sized_width $sized_height]

set m $die_margin
initialize_floorplan -site $site \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $m $m [expr {$width - $m}] $m [expr {$width - $m}] [expr {$notch_y - $m}] \
                [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$height - $m}] \
                $m [expr {$height - $m}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Positions snap to the site and row grid of the core.
proc on_grid {x y} {
  list [expr {round($x / 0.054) * 0.054}] [expr {round($y / 0.27) * 0.27}]
}
proc find_macros {master_name pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no $master_name macro matches $pattern"
  }
  lsort -dictionary $names
}
proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set h $macro_halo
set core_left $m
set core_bottom $m
set core_right [expr {$width - $m}]
set core_top [expr {$height - $m}]

# Soft buffer upright against the east edge, pins facing west
set soft_buffer [find_macros fakeram7_2048x39 *soft_buffer*]
lassign [macro_size $soft_buffer] soft_width soft_height
place_macro -macro_name $soft_buffer -orientation R0 \
  -location [on_grid [expr {$core_right - $h - $soft_width}] [expr {$core_bottom + $h}]]

# Descriptor SRAM in the north of the west column, pins facing the ingest logic
set descriptor [find_macros fakeram_256x64 *descriptor*]
lassign [macro_size $descriptor] descriptor_width descriptor_height
place_macro -macro_name $descriptor -orientation R0 \
  -location [on_grid [expr {$notch_x - $m - $h - $descriptor_width}] [expr {$core_top - $h - $descriptor_height}]]

# Grid banks as two facing pairs, the west bank of each pair mirrored
lassign [find_macros fakeram7_256x256 *grid*] bank0 bank1 bank2 bank3
lassign [macro_size $bank0] bank_width bank_height
set west_x [expr {$core_left + $h}]
set east_x [expr {$west_x + $bank_width + $bank_channel}]
set upper_y [expr {$core_top - 3 * $h - $descriptor_height - $bank_height}]
set lower_y [expr {$upper_y - 2 * $h - $bank_height}]
place_macro -macro_name $bank0 -orientation MY -location [on_grid $west_x $upper_y]
place_macro -macro_name $bank1 -orientation R0 -location [on_grid $east_x $upper_y]
place_macro -macro_name $bank2 -orientation MY -location [on_grid $west_x $lower_y]
place_macro -macro_name $bank3 -orientation R0 -location [on_grid $east_x $lower_y]

# Estimate SRAM below the west pair, pins facing the estimator and combiner
set estimate [find_macros fakeram7_128x64 *estimate*]
lassign [macro_size $estimate] estimate_width estimate_height
set junction_y [expr {$lower_y - 2 * $h - $estimate_height}]
place_macro -macro_name $estimate -orientation MY -location [on_grid $west_x $junction_y]

# De-precoder SRAMs facing each other across the notch line
set deprecoder_channel 12.0
lassign [find_macros fakeram7_128x64 *deprecoder*] deprecoder0 deprecoder1
lassign [macro_size $deprecoder0] deprecoder_width deprecoder_height
place_macro -macro_name $deprecoder0 -orientation MY \
  -location [on_grid [expr {$notch_x - $deprecoder_channel / 2 - $deprecoder_width}] $junction_y]
place_macro -macro_name $deprecoder1 -orientation R0 \
  -location [on_grid [expr {$notch_x + $deprecoder_channel / 2}] $junction_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS AND TAPS
# Rows are cut around each macro, and a hard blockage over the same keep-out
# and over the notch keeps global placement out as well.
cut_rows -halo_width_x $h -halo_width_y $h
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    create_blockage -region [list [expr {double([$box xMin]) / $dbu - $h}] [expr {double([$box yMin]) / $dbu - $h}] \
      [expr {double([$box xMax]) / $dbu + $h}] [expr {double([$box yMax]) / $dbu + $h}]]
  }
}
create_blockage -region [list $notch_x $notch_y $width $height]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $h -halo_width_y $h

# Soft blockages keep logic out of the mouths of the bank channel and of the
# de-precoder channel, where the read buses and the sample stream leave.
set channel_left [expr {$west_x + $bank_width + $h}]
set channel_right [expr {$east_x - $h}]
create_blockage -soft -region [list $channel_left [expr {$lower_y - 2 * $h}] $channel_right [expr {$lower_y + 6.0}]]
create_blockage -soft -region [list $channel_left [expr {$upper_y + $bank_height - 6.0}] $channel_right [expr {$upper_y + $bank_height + 2 * $h}]]
create_blockage -soft -region [list [expr {$notch_x - $deprecoder_channel / 2 + $h}] [expr {$junction_y - 2 * $h}] \
  [expr {$notch_x + $deprecoder_channel / 2 - $h}] [expr {$junction_y + 4.0}]]

# PINS
# APB, the interrupt and the APB clock and reset leave east on M6 over the soft
# buffer, which blocks only M1 to M4.
set east_ports [get_ports {apb_* irq_slot_done pclk presetn}]
set east_pitch [expr {($soft_height - 8.0) / [llength $east_ports]}]
set y [expr {$core_bottom + $h + 4.0}]
foreach port [lsort -dictionary [lmap port $east_ports { get_name $port }]] {
  place_pin -pin_name $port -layer $apb_pin_layer -location [list $width $y] -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}

# The core clock and reset enter west at the arm junction, below the banks.
set clock_y [expr {$lower_y - 2 * $h}]
place_pin -pin_name clk -layer $pin_layer_horizontal -location [list 0 $clock_y] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_horizontal -location [list 0 [expr {$clock_y - 2.0}]] -force_to_die_boundary

set_io_pin_constraint -pin_names [get_ports {re_*}] -region left:[expr {$notch_y}]-[expr {$core_top}]
set_io_pin_constraint -pin_names [get_ports {llr_*}] -region bottom:[expr {$notch_x}]-[expr {$core_right - $h - $soft_width}]
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region left:[expr {$core_bottom}]-[expr {$clock_y - 10.0}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# SAVE
write_db $build_dir/floorplan/$design.odb
write_def $build_dir/floorplan/$design.def
