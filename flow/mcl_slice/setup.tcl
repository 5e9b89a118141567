# OUTLINE
# Utilization counts cells, taps and macros over the core on the routed
# database. The growth is what the tree, repair, port buffers and taps add to
# the netlist's cells after the scan swap, as the last routed run measured it.
set utilization 0.53
set growth 0.12
set channel_min 18.0                   ;# rows of 14 um and the two halos
set sram_halo 2.0
set core_margin 0.54
set pin_margin 1.62                    ;# north strip that holds the pins above the straps

# LAYERS
# Signals route on M2 to M6, with M1 for pin access only, and the top routes
# over the slice from M7 up.
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer M5
set supply_pin_layer M6

# PLACEMENT
set place_density 0.62

# SCAN
# Four chains on clk, stitched by place after the first global placement.
set scan_chains {
  {scan_in[0] scan_out[0] clk}
  {scan_in[1] scan_out[1] clk}
  {scan_in[2] scan_out[2] clk}
  {scan_in[3] scan_out[3] clk}
}

# CLOCK AND HOLD
# Five ps of hold are kept in hand, since the flat timing of the top reads a
# slice's hold a few ps worse than the slice alone.
set sram_clock_pin clk
set hold_margin 5

# SPEED GRADE
# A faster grade's own settings, where they differ from those above
set grade_settings [file join $flow_dir $block grade_$grade.tcl]
if {[file exists $grade_settings]} {
  source $grade_settings
}
