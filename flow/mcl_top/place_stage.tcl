source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/$block/setup.tcl

open_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN STITCH
set chain_file $build/place/scan_chains.tsv
file mkdir $build/place
source $scripts_dir/top_scan_stitch.tcl
global_connect
global_placement -timing_driven -incremental -density $place_density

# ARM BLOCKAGES
# The partial blockages over the arms served the global placement alone. They
# go before legalization, which refuses the taps that stand under them.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# REPAIR
# Repair leaves the nets of ports under case analysis alone. scan_en is freed
# for the port buffers and the design repair, so that it gets a buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_setup -setup_margin $setup_margin -sequence $setup_moves
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
source $flow_dir/checks.tcl
check_constraints place
check_supplies place
stage_report place timing {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
stage_report place area {report_design_area}
source $flow_dir/$block/paths.tcl
save_stage place
