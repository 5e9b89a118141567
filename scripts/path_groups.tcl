# Worst setup paths at SS and hold paths at FF of the top's final database,
# on extracted wires, with every point's delay, for path_groups.py.
source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/$block/setup.tcl

set ::clock_tree_built 1
open_stage $::env(STAGE)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# The crossbar's paths into and out of the slices are reported apart too,
# since the worst paths overall end in the corner.
set slices [get_cells -filter "ref_name == mcl_slice" *]
set slice_inputs [get_pins -of_objects $slices -filter "direction == input && name != clk"]
set slice_outputs [get_pins -of_objects $slices -filter "direction == output"]
foreach {corner check} {ss max ff min} {
  puts "CORNER $corner $check"
  report_checks -scene $corner -path_delay $check -group_path_count 400 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 1
  report_checks -scene $corner -path_delay $check -to $slice_inputs -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 1
  report_checks -scene $corner -path_delay $check -through $slice_outputs -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 1
}
