source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/$block/setup.tcl

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREE
source $flow_dir/$block/clock.tcl
global_connect
detailed_placement

# The port delays count from the mean arrival once the tree stands.
set ::clock_tree_built 1
read_constraints

# REPAIR
# Five ps of hold are kept in hand, as in the slice.
set hold_margin 5
estimate_parasitics -placement
swap_late_gates $setup_margin
repair_setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
source $flow_dir/checks.tcl
check_constraints cts
check_supplies cts
stage_report cts skew {skew_report}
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
