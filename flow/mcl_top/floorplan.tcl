# SLICES AND CELL AREA
# Each flop will become its SDFH twin, so the corner counts the twin's area.
set design [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set cell_area 0.0
set slices {}
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Signal nets between one slice and the corner: every slice pin but the
# clock, reset and scan.
set slice_nets 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(clk|rst_n|scan_)} [$mterm getName]]} continue
  incr slice_nets
}
set arm_nets [expr {4 * $slice_nets}]

# GRIDS
# Slices stand on the M5 track pitch and the site width in x (0.432 um), and
# on the rows in y, so that their pins are on track and the rows beside them
# are whole.
set site_width 0.054
set row_height 0.270
set slice_step_x 0.432
set m4_pitch [expr {double([[$tech findLayer M4] getPitch]) / $dbu}]
set m6_pitch [expr {double([[$tech findLayer M6] getPitch]) / $dbu}]
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# CHANNELS
# A west-arm slice's wires come north on M7 and step across on M6 in the
# channel below it to reach their pins: one M6 track a net at the track
# share gives 140 x 0.064 / 0.75 = 11.9 um, held to the 12 um limit.
set channel [expr {min($slice_nets * $m6_pitch / $track_use, 12.0)}]

# SOUTH CORRIDOR
# The south arm's nets run east along the arm's inner edge on M4 and M6:
# 560 nets / (0.75 x (1/0.048 + 1/0.064) tracks a um) = 20.5 um for the
# crossbar, which the slices check holds the corridor to.
set tracks_per_um [expr {1.0 / $m4_pitch + 1.0 / $m6_pitch}]
set crossbar_width [expr {$arm_nets / ($track_use * $tracks_per_um)}]

# CORNER
# The corner's inner edges come from the frozen outline, one margin inside it.
set margin $core_margin
lassign $die_outline - - die_right - - inner_y inner_x - - die_top -
set corner_right [expr {$inner_x - $margin}]
set corner_top [expr {$inner_y - $margin}]
set west_corridor [expr {$corner_right - $margin - $slice_width}]
set south_corridor [expr {$corner_top - $margin - $slice_height}]
set corner_cells [expr {$cell_area / (($corner_right - $margin) * ($corner_top - $margin))}]
puts [format "Corner: %.1f x %.1f um, cells %.0f um2 (scan twins), %.0f%% of it" \
  [expr {$corner_right - $margin}] [expr {$corner_top - $margin}] $cell_area [expr {100 * $corner_cells}]]
puts [format "Corridors: crossbar %.1f um for %d nets, south %.2f um, west %.2f um; channels %.2f um" \
  $crossbar_width $arm_nets $south_corridor $west_corridor $channel]

# SLICE PLACES
# West-arm slices are mirrored so that their pins face the corner. Channels
# are rounded down onto the grid.
set places {}
set y $corner_top
foreach number {0 1 2 3} {
  dict set places u_slice$number [list $margin $y MX]
  set y [snap_down [expr {$y + $slice_height + $channel}] $row_height]
}
set core_top [snap_up [expr {$y - $channel}] $row_height]
set x $corner_right
foreach number {4 5 6 7} {
  dict set places u_slice$number [list $x $margin R0]
  set x [snap_down [expr {$x + $slice_width + $channel}] $slice_step_x]
}
set core_right [snap_up [expr {$x - $channel}] $slice_step_x]

# DIE
# The slices fill the arms out to the frozen outline, one margin inside it.
# A slice of another size would leave the arms short or long of it.
if {abs($core_right + $margin - $die_right) > 1e-6 || abs($core_top + $margin - $die_top) > 1e-6} {
  error [format "slices end at %.3f x %.3f um, the frozen outline at %.3f x %.3f um" \
    [expr {$core_right + $margin}] [expr {$core_top + $margin}] $die_right $die_top]
}
set core_polygon [list \
  $margin $margin  $core_right $margin  $core_right $corner_top  $corner_right $corner_top \
  $corner_right $core_top  $margin $core_top]
set die_polygon $die_outline
set die_area [expr {$die_right * $inner_y + $inner_x * ($die_top - $inner_y)}]
puts [format "Die: L of %.3f x %.3f um, arms %.3f and %.3f um wide, %.0f um2" \
  $die_right $die_top $inner_x $inner_y $die_area]

initialize_floorplan -site asap7sc7p5t -die_area $die_polygon -core_area $core_polygon
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach name [lsort -dictionary [dict keys $places]] {
  lassign [dict get $places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# ARM BLOCKAGES
# Corridors and channels take cells at a fifth of their area, so that the
# top's logic stays in the corner and the room there is left to repeaters.
# Left free, the placer drew the dispatchers a hundred um and more along the
# south corridor, where the crossbar has to run.
set arm_density 20
set slice_right [expr {$margin + $slice_width}]
set slice_top [expr {$margin + $slice_height}]
create_blockage -region [list $slice_right $corner_top $corner_right $core_top] -max_density $arm_density
create_blockage -region [list $corner_right $slice_top $core_right $corner_top] -max_density $arm_density
foreach {lower upper} {0 1 1 2 2 3} {
  set low [expr {[lindex [dict get $places u_slice$lower] 1] + $slice_height}]
  set high [lindex [dict get $places u_slice$upper] 1]
  create_blockage -region [list $margin $low $slice_right $high] -max_density $arm_density
}
foreach {lower upper} {4 5 5 6 6 7} {
  set low [expr {[lindex [dict get $places u_slice$lower] 0] + $slice_width}]
  set high [lindex [dict get $places u_slice$upper] 0]
  create_blockage -region [list $low $margin $high $slice_top] -max_density $arm_density
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo

# PINS
# West edge of the corner, from south to north: test and resets, requests
# with clk among them, the register port with reg_clk. Results leave on the
# corner's south edge.
proc ports {args} {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}
set requests [ports req_valid req_ready req_group* req_source* req_iif* req_tag*]
set middle [expr {[llength $requests] / 2}]
set west [concat \
  [ports scan_in* scan_out* scan_en test_mode rst_n reg_rst_n] \
  [lrange $requests 0 [expr {$middle - 1}]] clk [lrange $requests $middle end] \
  reg_clk [ports reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*]]
set south [ports res_valid res_ready res_tag* res_match* res_rpf_ok res_rpf_iif* res_index* res_error]

set track 0.048
set track_offset 0.012
set pin_length 0.5
set edge_gap 4.0
proc spread {names low high} {
  global track track_offset
  set pitch [expr {floor(($high - $low) / [llength $names] / $track) * $track}]
  set first [expr {$track_offset + ceil(($low + $pitch / 2 - $track_offset) / $track) * $track}]
  lmap name $names { list $name [expr {$first + [lsearch -exact $names $name] * $pitch}] }
}
foreach item [spread $west [expr {$margin + $edge_gap}] [expr {$corner_top - $edge_gap}]] {
  lassign $item name y
  place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.024]
}
foreach item [spread $south [expr {$margin + $edge_gap}] [expr {$corner_right - $edge_gap}]] {
  lassign $item name x
  place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length]
}
