# POST-ROUTE REPAIR
# One round on extracted wires: the clock trim, hold and setup repair,
# legalization of the cells that moved, and a new route of the nets that
# changed.
remove_fillers
global_route -start_incremental
source $flow_dir/$block/clock_trim.tcl

# The scan enable is held by case analysis, which repair leaves alone, and
# its routed net broke the slew limit at 97 clock-gate test pins. It is
# freed for one design repair. Sign-off's parasitics read its slews up to
# 1% above the flow's, so repair keeps a 10% margin.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
repair_setup
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route/drc_eco.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement [filler_cells]
global_connect
