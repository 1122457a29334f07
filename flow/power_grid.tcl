source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/power_grid
source $project_dir/flow/libraries.tcl
read_db $build_dir/floorplan/$design.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry power only and hold the block's pins on M9, where the chip's
# bumps feed it. Signals stay on M1 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.08
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.08
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 2.16
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 4.32
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 4.32
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cuts between M6 and M7, and between M8 and M9, are spread to the pitch that
# the via spacing rules of the kit allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each SRAM brings its supply out as M4 stripes, which M5 straps cross and join
# to the core grid on M6. This grid's keep-out is narrower than the rows', so
# the core straps still reach the last rows beside each macro.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 0.54
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $build_dir/power_grid/$design.odb
write_def $build_dir/power_grid/$design.def
