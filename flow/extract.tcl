source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$block/setup.tcl

# The sign-off extractor reads the stage's DEF, since the router's database
# is of a newer revision. Each via takes the platform's resistance, as in
# the stages' own extraction.
set stage $::env(EXTRACT_FROM)
read_physical
read_def $build/$stage/$block.def
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
