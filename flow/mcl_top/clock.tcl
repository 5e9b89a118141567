source $flow_dir/$block/skew.tcl
set design [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SLICE CLOCK PINS
# The stock builder would put the slices on a macro tree of their own, so
# their clock pins leave the clock while it builds the registers' trees. The
# arm trunks below take them up.
set slices {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    [$inst findITerm clk] disconnect
    lappend slices $inst
  }
}

# REGISTER TREES
# Clock wires priced as on M5, as in the slice. Both clocks'
# registers stand in the corner and along the arms' inner edges, and reg_clk
# reaches only the register port in the corner.
set_wire_rc -clock -layer M5
foreach cell [concat $tree_root_buffer $tree_buffers] {
  unset_dont_use [get_lib_cells $cell]
}
clock_tree_synthesis \
  -root_buf $tree_root_buffer \
  -buf_list $tree_buffers \
  -max_skew 20
set_cell_rules

# The stock root is the one cell that the clock port drives. The port also
# drives the arm trunks, and the stock root is fed through a delay line.
set port [$design findBTerm clk]
set port_net [$port getNet]
set root_iterms [$port_net getITerms]
if {[llength $root_iterms] != 1} {
  error "the clock port drives [llength $root_iterms] cells, not the tree's root alone"
}
set root_input [lindex $root_iterms 0]
set stock_root [$root_input getInst]
lassign [$stock_root getLocation] root_x root_y
set root_point [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

proc clock_buffer {name master point input} {
  global design dbu trunk_cells trunk_nets
  set inst [odb::dbInst_create $design [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $design ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  lappend trunk_nets $net
  return $net
}

proc box_um {box side} {
  global dbu
  expr {double([$box $side]) / $dbu}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Point at a given length along a path of points.
proc along {path length} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= $leg} {
      set share [expr {$leg > 0 ? $length / $leg : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set length [expr {$length - $leg}]
  }
  return [lindex $path end]
}

# ARM TRUNKS
# The west arm's slices face south with their pins, the south arm's face
# north. Each pin gets a leaf buffer just outside its edge. A branch buffer
# stands midway between two leaves and a middle buffer midway between the
# branches, all on the line down the middle of the corridor inside the arm.
# The split stands halfway along the trunk path from one arm's middle to the
# other's, with a head buffer halfway along each side, so that every slice
# pin is the same number of stages and the same length of wire from the
# stock root.
set leaf_gap 4.0
set arms {west {} south {}}
foreach inst $slices {
  set box [$inst getBBox]
  set pin [[$inst findITerm clk] getBBox]
  set x [expr {([box_um $pin xMin] + [box_um $pin xMax]) / 2}]
  if {[$pin yMin] == [$box yMin]} {
    dict lappend arms west [list $inst $x [expr {[box_um $pin yMin] - $leaf_gap}]]
  } else {
    dict lappend arms south [list $inst $x [expr {[box_um $pin yMax] + $leaf_gap}]]
  }
}
set west [lsort -real -index 2 [dict get $arms west]]
set south [lsort -real -index 1 [dict get $arms south]]
if {[llength $west] != 4 || [llength $south] != 4} {
  error "arms of [llength $west] and [llength $south] slices, not four each"
}

set west_edge [tcl::mathfunc::max {*}[lmap item $west {box_um [[lindex $item 0] getBBox] xMax}]]
set west_bottom [tcl::mathfunc::min {*}[lmap item $west {box_um [[lindex $item 0] getBBox] yMin}]]
set south_edge [tcl::mathfunc::min {*}[lmap item $south {box_um [[lindex $item 0] getBBox] xMin}]]
set south_top [tcl::mathfunc::max {*}[lmap item $south {box_um [[lindex $item 0] getBBox] yMax}]]
set west_line [expr {($west_edge + $south_edge) / 2}]
set south_line [expr {($south_top + $west_bottom) / 2}]

# The branch of each arm runs along its trunk line, so a leaf's distance
# from that line adds to its wire. The arm whose pins lie farther from its
# line gets its leaves moved toward the line, to the other arm's distance,
# and drives the rest of the way to the pin from the leaf. Routed, this
# took the arms' spread at SS from 51.6 to 45.6 ps, and the route stage's
# trim takes out the rest.
set west_reach [expr {$west_line - [mean [lmap item $west {lindex $item 1}]]}]
set south_reach [expr {$south_line - [mean [lmap item $south {lindex $item 2}]]}]
set reach [expr {min($west_reach, $south_reach)}]
set west [lmap item $west {lset item 1 [expr {$west_line - $reach}]}]
set south [lmap item $south {lset item 2 [expr {$south_line - $reach}]}]
puts [format "Leaves: %.1f um from the trunk lines (west pins %.1f um, south pins %.1f um)" $reach $west_reach $south_reach]

set west_leaves [lmap item $west {lindex $item 2}]
set south_leaves [lmap item $south {lindex $item 1}]
set west_branches [list [list $west_line [mean [lrange $west_leaves 0 1]]] [list $west_line [mean [lrange $west_leaves 2 3]]]]
set south_branches [list [list [mean [lrange $south_leaves 0 1]] $south_line] [list [mean [lrange $south_leaves 2 3]] $south_line]]
set west_middle [list $west_line [mean $west_leaves]]
set south_middle [list [mean $south_leaves] $south_line]

set trunk_path [list $west_middle [list $west_line $south_line] $south_middle]
set trunk_length [expr {[lindex $west_middle 1] - $south_line + [lindex $south_middle 0] - $west_line}]
set split_point [along $trunk_path [expr {$trunk_length / 2}]]
set west_head [along $trunk_path [expr {$trunk_length / 4}]]
set south_head [along $trunk_path [expr {$trunk_length * 3 / 4}]]
puts [format "Trunks: west line x %.1f, south line y %.1f, split at (%.1f, %.1f), %.1f um from split to each middle" \
  $west_line $south_line {*}$split_point [expr {$trunk_length / 2}]]

set trunk_cells {}
set trunk_nets {}
set net [clock_buffer clock_trunk_root [dict get $trunk_buffers root] $root_point $port_net]
set split_net [clock_buffer clock_trunk_split [dict get $trunk_buffers split] $split_point $net]
foreach arm {west south} {
  set net [clock_buffer clock_${arm}_head [dict get $trunk_buffers arm] [set ${arm}_head] $split_net]
  set middle_net [clock_buffer clock_${arm}_middle [dict get $trunk_buffers arm] [set ${arm}_middle] $net]
  foreach branch [set ${arm}_branches] side {0 1} {
    set branch_net [clock_buffer clock_${arm}_branch$side [dict get $trunk_buffers arm] $branch $middle_net]
    foreach item [lrange [set $arm] [expr {2 * $side}] [expr {2 * $side + 1}]] {
      lassign $item inst x y
      set leaf_net [clock_buffer clock_leaf_[$inst getName] [dict get $trunk_buffers leaf] [list $x $y] $branch_net]
      [$inst findITerm clk] connect $leaf_net
    }
  }
}

# BALANCE
# The slices' own arrival lies later than the registers' tree by more than
# a trunk can be made faster, so a delay line goes between the clock port and
# the stock root. The trunks carry about 100 ps of wire delay, which is the
# same at SS and FF, while the registers' tree is almost all cells, whose
# delay at SS is about twice that at FF. The line therefore holds a wire loop
# as well as its cells: a strong buffer at the root drives a long wire to a
# far point in the corner, and a second one drives it back to the stock root,
# so that the loop's delay, like the trunks', is mostly wire. The cell stages
# and the loop length that bring every register closest to the slices'
# arrival at the worse corner are kept.
set corner_box [list [box_um [$design getCoreArea] xMin] [box_um [$design getCoreArea] yMin] $south_edge $west_bottom]
proc delay_cell {master name point input} {
  global design dbu delay_cells delay_nets
  set inst [odb::dbInst_create $design [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $design ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend delay_cells $inst
  lappend delay_nets $net
  return $net
}

# Far point of a loop: half its length out from the root toward the
# corner's far corner, first along y and then along x.
proc loop_point {length} {
  global root_point corner_box
  lassign $root_point x0 y0
  lassign $corner_box left bottom right top
  set far_x [expr {$x0 - $left > $right - $x0 ? $left + 5 : $right - 5}]
  set far_y [expr {$y0 - $bottom > $top - $y0 ? $bottom + 5 : $top - 5}]
  set reach [expr {$length / 2.0}]
  set step_y [expr {min($reach, abs($far_y - $y0))}]
  set step_x [expr {min($reach - $step_y, abs($far_x - $x0))}]
  list [expr {$x0 + ($far_x > $x0 ? $step_x : -$step_x)}] [expr {$y0 + ($far_y > $y0 ? $step_y : -$step_y)}]
}

proc delay_line {stages loop} {
  global design port_net root_input root_point delay_cells delay_nets
  $root_input connect $port_net
  foreach inst $delay_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $delay_nets {
    odb::dbNet_destroy $net
  }
  set delay_cells {}
  set delay_nets {}

  set net $port_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [delay_cell [dict get $::trunk_buffers stage] clock_delay$stage $root_point $net]
  }
  if {$loop > 0} {
    set net [delay_cell [dict get $::trunk_buffers loop] clock_delay_out $root_point $net]
    set net [delay_cell [dict get $::trunk_buffers loop] clock_delay_back [loop_point $loop] $net]
  }
  $root_input connect $net
}

proc balance_figures {} {
  estimate_parasitics -placement
  lmap corner {ss ff} {clock_balance $corner 10}
}

set delay_cells {}
set delay_nets {}
set best {}
foreach stages {0 1 2 3 4 5 6} {
  foreach loop {0 100 150 200 250 300 350 400} {
    delay_line $stages $loop
    lassign [balance_figures] slow fast
    set score [expr {max([dict get $slow worst], [dict get $fast worst])}]
    puts [format "Delay line of %d stages, %3.0f um loop: register offset %+.1f ps at ss, %+.1f ps at ff, worst %.1f ps" \
      $stages $loop [dict get $slow offset] [dict get $fast offset] $score]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $stages $loop]
    }
  }
}
lassign $best score stages loop
delay_line $stages $loop
puts [format "Delay line: %d stages and a %.0f um loop, worst register %.1f ps from the slices" $stages $loop $score]

# The trunks and the delay line are kept out of the repairs.
foreach inst [concat $trunk_cells $delay_cells] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [concat $trunk_nets $delay_nets] {
  set_dont_touch [get_nets [$net getName]]
}
