source [file dirname [info script]]/settings.tcl
source $project_dir/flow/handoff_design.tcl
set build_dir $::env(FLOW_BUILD)
set stage $::env(EXTRACT_STAGE)
read_routed_design slow $stage

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so the platform's
# via resistances are set on them before extraction.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc_file

# EXTRACTION
# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage/$design.spef
