# DESIGN
set design bluebottle_pucch
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file dirname [file dirname [file normalize [info script]]]]
set thread_count 8

# LIBRARIES
set vt_flavors {R L SL}
set slow_libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
set slow_libraries [lsort -unique $slow_libraries]
# SIMPLE_RVT has a later FF release too, so the one of the slow views is taken.
set fast_libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend fast_libraries [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_FF_nldm_2*.lib.gz]] 0]
  }
  lappend fast_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_FF_nldm_220123.lib
}
set fast_libraries [lsort -unique $fast_libraries]
set typical_libraries {}
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend typical_libraries {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_2*.lib.gz]
  }
  lappend typical_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
set typical_libraries [lsort -unique $typical_libraries]
set macro_masters {fakeram7_256x256 fakeram_256x64 fakeram7_128x64 fakeram7_2048x39}
set macro_libraries [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavor $vt_flavors { string cat $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# Sub-unit drives and cells without a scan twin are kept out, so that every
# flop of synthesis is a DFFHQNx1 that the scan step can swap for SDFHx1.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQNx1* DHL* DLL*}
set flop_master DFFHQNx1_ASAP7_75t
set scan_flop_master SDFHx1_ASAP7_75t
set scan_flop_pattern SDFH*_ASAP7_75t_*      ;# placement may upsize the swapped flops

# FLOORPLAN
set site asap7sc7p5t
set target_utilization 0.54
set frozen_outline {192.240 346.680}  ;# box W and H fixed at RTL freeze (commit fbb3ab2)
set notch_width_share 0.4
set notch_height_share 0.5
set box_aspect 1.4                  ;# height over width, where the soft buffer allows
set die_margin 1.08                 ;# core to die, four rows
set min_column_width 95.0          ;# two facing bank pairs, channel and halos, in 0.6 W
set min_height 346.68              ;# soft buffer upright in 0.5 H, with halos
set macro_halo 2.16
set bank_channel 20.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set apb_pin_layer M6

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set mesh_pitch 5.4
set macro_strap_width 0.12
set macro_strap_pitch 4.32

# ROUTING LAYERS
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4

# SCAN
set scan_chain_count 16
set core_scan_chains 15
set first_stage_pattern {u_*_reset_synchronizer*first_stage*}

# PLACEMENT
set place_density 0.62

# SPARE CELLS
# Each function of the mix is given as cell, RVT count and LVT count. The
# pitch keeps every standard cell within 25 um of a group (Manhattan), and
# groups are added where the macros leave a gap. The units where control
# fixes land get groups of their own around their registers.
set spare_mix {
  {INVx2 2 1} {NAND2x1 2 1} {NOR2x1 2 1} {AND2x2 1 1} {OR2x2 1 1}
  {AO21x1 1 1} {OAI22x1 1 1} {AO32x1 1 1} {XOR2x1 1 1} {BUFx4f 1 1}
}
set spare_flop_count 2
set spare_flop_master SDFHx1_ASAP7_75t_R
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_pitch 22.0
set spare_search 10.0              ;# um a group may stand off its grid point
set spare_reach 25.0
set spare_reach_margin 3.0         ;# um that legalization may move a cell away
set spare_max_added 40
set spare_dense_units {
  {control_registers u_control_registers.* 3}
  {descriptor_lookup u_ingest.lookup_* 2}
  {slot_sequencer u_slot_sequencer.* 2}
}
set spare_dense_spread 6.0         ;# um from the unit's register centroid

# SCAN ENABLE TREE
# Loads per buffer and buffer cell, from the leaves up. About 17,700 pins give
# some 740 leaves, 62 buffers above them, 8 above those, and one at the pin.
set scan_enable_levels {
  24 BUFx4_ASAP7_75t_R
  12 BUFx8_ASAP7_75t_R
  8 BUFx12f_ASAP7_75t_R
  10 BUFx12f_ASAP7_75t_R
}

# CLOCK TREE
set port_buffer BUFx2_ASAP7_75t_R
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 40
set hold_margin 15                  ;# the routed slack came out 5 ps below the estimate at global routing

# Options of the layout tool's own for hold repair, from its make include.
set hold_repair_options {}
if {[info exists ::env(REPAIR_SETTINGS)]} {
  source $::env(REPAIR_SETTINGS)
}
set setup_margin 20                 ;# 2% of the period, for the 10 ps that the flow may read off sign-off and the change from estimate to route

# GLOBAL ROUTING
set routing_adjustment 0.25

# ECO
# Hold targets by corner: 10 ps at FF, as chip-level hold reads a few ps
# worse, raised with a guard to release 1.2's sign-off figures (run 44: 33.09
# ps at SS, 22.22 ps at TT, 11.55 ps at FF) so that no hold item is lost. At
# FF sign-off read the SRAM pins' hold up to 0.9 ps worse than the flow (run
# 43: 10.88 ps on the estimate RAM's address where the flow read 11.61 ps),
# so that guard is 1.5 ps, and 0.6 and 0.5 ps at SS and TT.
set eco_hold_margins {slow 33.7 typical 22.8 fast 13.1}
set eco_setup_floor 20              ;# ps of setup an endpoint keeps to take a delay cell
set eco_sibling_window 5            ;# ps over its target at which another load of the net shares the cell
# Padding the loads of a net speeds up a buffer on the same net, and the
# loads behind it lost 8.2 ps of FF hold on the grid's write data (run 41).
set eco_behind_window 10            ;# ps over its target at which a load behind a buffer of a padded net gets a cell
# Output ports: release 1.2's output hold items (run 44: 171.63, 112.81 and
# 77.51 ps) with the same guards as release 1.1's had.
set eco_output_hold_margins {slow 172.3 typical 113.5 fast 78.1}
set eco_input_hold_guard 5          ;# ps off an input path's hold, over the 3.1 ps that three corners in one session read better than one (run 42)
set eco_hold_cell HB2xp67_ASAP7_75t_R

# LEAKAGE RECOVERY
# Cells are raised one flavor a step, SLVT to LVT first. Each round swaps the
# cells whose setup slack covers the floor and a multiple of the swap's
# delay, the largest multiple first, and then takes back swaps until every
# endpoint is on its floor.
set recovery_steps {{SL L} {L R}}
set recovery_guard_factors {4 2 1}
set recovery_setup_floor 30         ;# ps at SS: the 20 ps setup margin and the 10 ps by which the flow may read off sign-off
set recovery_hold_floor 15          ;# ps at every corner and mode, or the endpoint's own slack where that is less
set recovery_setup_guard 10         ;# ps above each scene's starting worst setup slack: the flow may read a path that much better than sign-off
set recovery_reset_guard 11        ;# ps more on the setup floor of endpoints behind the reset synchronizers' bypass cells
set recovery_hold_guard 0.5         ;# ps above each scene's starting worst hold slack, where the flow reads as sign-off
# The timer's incremental update moves slacks by a few fs with no swap in
# their fan-in (1.3 fs on a shift-mode synchronizer path at TT on the layout
# of the sweep engine), so misses that small are not counted.
set recovery_slack_tolerance 0.005  ;# ps
set recovery_sram_window 100        ;# ps: paths to or from an SRAM pin within this of its check stay as built
# The RVT fast-corner library gives these cells an arc from A to Y that the
# other corners lack, and a session of several corners drops it, so no cell
# is swapped into them.
set recovery_unlike_masters {XOR2xp5_ASAP7_75t_R XOR2x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2xp5_ASAP7_75t_R XNOR2x1_ASAP7_75t_R XNOR2x2_ASAP7_75t_R}
set recovery_partial_passes 5        ;# passes that take back only as much estimated delay as a miss needs
set recovery_max_passes 30
# Release 1.2's worst setup slack of each mode and corner in sign-off (run
# 44), in ps. The guard covers the fast corner's port paths, which this
# stage's timer read 1.4 ps better than sign-off in run 37.
set restore_setup_bars {
  func_slow 43.986 func_typical 201.48 func_fast 256.61
  scan_shift_slow 722.84 scan_shift_typical 816.35 scan_shift_fast 864.91
}
# Release 1.2's setup items at the output ports (run 44), in ps.
set restore_output_setup_bars {
  func_slow 189.59 func_typical 277.69 func_fast 323.08
  scan_shift_slow 5561.6 scan_shift_typical 5688.1 scan_shift_fast 5761.0
}
set restore_setup_guard 2

# DETAILED ROUTING AND FILL
# Decap cells placed after routing can break spacing to the wires, so the
# gaps get plain fillers only, in every flavor because a gap takes the
# implant of its neighbours.
set fill_cells [lmap flavor $vt_flavors { list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }]
set fill_cells [concat {*}$fill_cells]
