source [file dirname [info script]]/settings.tcl
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/scan_insert
source $project_dir/flow/libraries.tcl
read_db $build_dir/power_grid/$design.odb

# SWAP FLOPS
# Each DFFHQNx1 is replaced by the SDFHx1 of its own Vt flavor under the same
# name, with CLK, D and QN on the same nets. The reset synchronizers' first
# stages stay plain, so no chain passes through a metastable flop.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match ${flop_master}_* $master_name]} continue
  set name [$inst getName]
  if {[string match $first_stage_pattern $name]} continue
  set flavor [lindex [split $master_name _] end]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster ${scan_flop_master}_$flavor] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "SCAN flops swapped $swapped"

# SAVE
write_db $build_dir/scan_insert/$design.odb
write_def $build_dir/scan_insert/$design.def
