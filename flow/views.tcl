source [file join [file dirname [info script]] common.tcl]

# Each corner's timing view is written in a session that holds that corner
# alone, since a view written with several loaded takes the slow corner's
# clock-to-output into the fast one.
set corner $::env(CORNER)
set from [expr {[info exists ::env(VIEWS_FROM)] ? $::env(VIEWS_FROM) : "route"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "views"}]
read_libraries [list $corner]
read_db $build/$from/$block.odb
set_cell_rules
set_wire_values

# The clock port's driver stays out of the views, which would add its delay
# to every arc.
set ::clock_tree_built 1
set ::mcl_views 1
read_constraints
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

file mkdir $build/$views
write_timing_model -library_name ${block}_$corner $build/$views/${block}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$views/$block.lef
}

# CLOCK INSERTION
# The earliest and latest clock arrival at the flip-flops, with the SRAMs
# left out, for the top's clock balance. The view's latest clock tree path
# ends at an SRAM clock pin, about 17 ps after the last flip-flop at SS.
set arrivals {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[get_property [$pin instance] is_macro]} continue
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk edge reaches [get_full_name $pin]"
  }
  lappend arrivals [expr {($early + $late) / 2}]
}
set file [open $build/$views/${block}_$corner.insertion w]
puts $file [format "%.2f %.2f %d" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
close $file
