source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/skew.tcl

set ::clock_tree_built 1
open_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set hold_margin 5

# GLOBAL ROUTE
file mkdir $build/route
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing
stage_report route global {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_wire_length -summary -global_route
  skew_report
}

# DETAILED ROUTE
# The top's signals stay on M7 and below. M8 and M9 carry the supply alone.
# M1 is left to the cells: the router's M1 patches on pins broke the deck's
# contact width rule (V0.M1.AUX.3) at the top.
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement [filler_cells]
global_connect

save_stage route

# POST-ROUTE REPAIR
# Extraction drops the router's patches, so the database is written before
# it, and again after a repair round.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report route skew_before_eco {skew_report}
source $flow_dir/$block/eco.tcl
save_stage route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# REPORTS
source $flow_dir/checks.tcl
check_supplies route
stage_report route skew {skew_report}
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
