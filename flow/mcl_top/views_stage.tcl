source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/$block/setup.tcl

# Each corner's timing view is written in a session that holds that corner
# alone, from the final database, with the clock port's driver left out as
# in the slice's views.
set corner $::env(CORNER)
set from [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "final"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
read_libraries [list $corner]
read_db $build/$from/$block.odb
set_cell_rules
set_wire_values
set ::clock_tree_built 1
set ::mcl_views 1
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

file mkdir $build/$views
write_timing_model -library_name ${block}_$corner $build/$views/${block}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$views/$block.lef
}
