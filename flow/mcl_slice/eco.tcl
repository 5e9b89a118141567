# POST-ROUTE REPAIR
# One round on extracted wires: hold and setup repair, legalization of the
# cells that moved, and a new route of the nets that changed.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_setup
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build/route/drc_eco.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement [filler_cells]
global_connect
