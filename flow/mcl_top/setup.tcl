# SLICE VIEWS
# The hardened slice joins the cells' LEF and each corner's Liberty. The
# views come from the slice's own run unless SLICE_VIEWS names another folder.
set slice_master mcl_slice
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/mcl_slice/views"}]

rename liberty_files cell_liberty_files
proc liberty_files {corner} {
  global slice_views slice_master
  concat [cell_liberty_files $corner] [list $slice_views/${slice_master}_$corner.lib]
}
rename read_physical read_cell_physical
proc read_physical {} {
  global slice_views slice_master
  read_cell_physical
  read_lef $slice_views/$slice_master.lef
}

# OUTLINE
# The L at RTL freeze (um), from the origin around to the west edge. The
# corner was sized then for the top's logic at 60% density after 10% growth,
# and every later netlist is laid out on this outline.
set die_outline {0 0 540.432 0 540.432 179.820 151.200 179.820 151.200 574.020 0 574.020}
set core_margin 2.16
set slice_halo 2.0
set track_use 0.75                     ;# share of tracks that signal nets may take

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
set west_pin_layer M4
set south_pin_layer M5
set supply_pin_layer M9

# BUMPS
set bump_pitch 50.0
set bump_size 16.0

# PLACEMENT
# The placer packs the corner's logic tighter than the corner's planned
# density, which leaves room there for the tree and repair. At 0.60 the
# window's pick logic spread over the whole corner: with WINDOW at 48 it
# missed by 75 ps where 0.65 to 0.75 met, and at 24 it kept 9 ps against 57
# at 0.70.
set place_density 0.70

# Repair keeps 5% of the period in hand, since global routes read the
# crossbar's repeater chains up to 45 ps slower than the placement estimate.
set setup_margin 44
# The placement's repair keeps the logic as synthesis built it.
set setup_moves "unbuffer,sizeup,swap,buffer,clone,split"

# CLOCK TREE
# RVT buffers for the registers' trees, the arm trunks and the delay line
set tree_root_buffer BUFx12_ASAP7_75t_R
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set trunk_buffers {
  root BUFx24_ASAP7_75t_R
  split BUFx24_ASAP7_75t_R
  arm BUFx16f_ASAP7_75t_R
  leaf BUFx8_ASAP7_75t_R
  stage BUFx4_ASAP7_75t_R
  loop BUFx24_ASAP7_75t_R
}

# IR ECO
# Rails that the ECO widens, with the side that takes the new stripes
set eco_rails {VSS east}

# SCAN
set core_chains {0 1 2 3 4 5 6}
set port_chain 7
set slice_chain_count 4
set slice_chain_file [expr {[info exists ::env(SLICE_CHAINS)] ? $::env(SLICE_CHAINS) : "build/mcl_slice/place/scan_chains.tsv"}]

# SPEED GRADE
# A faster grade's own settings, where they differ from those above
set grade_settings [file join $flow_dir $block grade_$grade.tcl]
if {[file exists $grade_settings]} {
  source $grade_settings
}
