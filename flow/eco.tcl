source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage final
source $flow_dir/$block/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/eco

# IR ECO
source $flow_dir/$block/ir_eco.tcl

# CHECKS
source $flow_dir/checks.tcl
source $flow_dir/final_checks.tcl
check_supplies eco
check_layout eco

# ECO DATABASE
separate_net_names
save_stage eco
write_sdc -digits 3 $build/eco/$block.sdc

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $build/eco/$block.spef
final_reports eco
