source [file join [file dirname [info script]] common.tcl]

open_stage place
source $flow_dir/$block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREE
source $scripts_dir/sram_clock.tcl
set detached [detach_macro_clocks $sram_clock_pin]
source $flow_dir/$block/clock.tcl
attach_macro_clocks $detached
global_connect
detailed_placement

# The port delays count from the mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints

# REPAIR
estimate_parasitics -placement
repair_setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source $flow_dir/checks.tcl
check_constraints cts
check_supplies cts
stage_report cts timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_clock_skew -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
}
stage_report cts area {report_design_area}
save_stage cts
