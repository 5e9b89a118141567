source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage cts
source $flow_dir/$block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
file mkdir $build/route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/route/congestion.rpt

# DETAILED ROUTE
# M1 is left to the cells, since the router's M1 patches on pins can break
# the deck's contact width rule (V0.M1.AUX.3).
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement [filler_cells]
global_connect

save_stage route

# POST-ROUTE REPAIR
# Extraction drops the router's patches, so the database is written before
# it, and again after a repair round.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  source $flow_dir/$block/eco.tcl
  save_stage route
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# REPORTS
source $flow_dir/checks.tcl
check_supplies route
stage_report route timing {
  foreach corner {ss ff} {
    puts [format "%s setup: worst %.1f, total %.1f; hold: worst %.1f, total %.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
}
stage_report route area {
  report_design_area
  report_cell_usage
}
