# IR ECO
# The VSS hot spot lies at the north end of the west arm, above the last
# bump row. There the nearest VSS bump of each column stands 50 to 100 um
# south of the slice pins, and the current runs there on single 4 um M9
# stripes. Beside each VSS stripe that feeds the area, three more 4 um
# stripes are added from the bump's row to the end of the stripe, joined to
# it by M9 bars at the bump and at the far end, and tied to every M8 VSS
# strap that they cross by the grid's own via array. The sizes follow from
# the currents of the first sign-off run (doc/plan.rst, IR ECO).
set design [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

set strap_width 4.0
set strap_gap 2.0
set strap_count 3
set hot_spot_net VSS
set hot_spot_box {0.0 525.0 151.2 574.02}     ;# north of the west arm's last bump row, in um
set feed_reach 100.0                          ;# feed points up to two bump pitches south of it

proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc inside {x y box} {
  lassign $box left bottom right top
  expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}
}

# STRIPES, STRAPS AND SOURCES OF THE NET
set net [$design findNet $hot_spot_net]
set stripes {}
set straps {}
set via8 ""
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      if {$via8 eq "" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
        set via8 [$box getBlockVia]
      }
      continue
    }
    set layer [[$box getTechLayer] getName]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$layer eq "M9" && $y1 - $y0 > $x1 - $x0} {
      lappend stripes [list $x0 $y0 $x1 $y1]
    } elseif {$layer eq "M8" && $x1 - $x0 > $y1 - $y0} {
      lappend straps [list $x0 $y0 $x1 $y1]
    }
  }
}
if {$via8 eq ""} {
  error "no M8 to M9 via on $hot_spot_net"
}
set via_box [$via8 getBBox]
puts [format "M8 to M9 via %s, %.3f x %.3f um" [$via8 getName] \
  [expr {double([$via_box getDX]) / $dbu}] [expr {double([$via_box getDY]) / $dbu}]]

# The feed points of the net are the bumps' centres on its stripes.
set file [open $::env(SUPPLY_SOURCES)]
set sources {}
foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
  lassign [split $line \t] layer x y source_net
  if {$source_net eq $hot_spot_net} {
    lappend sources [list $x $y]
  }
}
close $file

# NEW STRIPES
# For each stripe that crosses the hot spot, its northernmost feed point
# below the box's top edge starts the new stripes, which run east of it up
# to the stripe's end.
set wire [odb::dbSWire_create $net ROUTED]
set added_stripes 0
set added_vias 0
set added_bars 0
lassign $hot_spot_box box_left box_bottom box_right box_top
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  if {$x1 < $box_left || $x0 > $box_right} continue
  set centre [expr {($x0 + $x1) / 2}]
  set feed ""
  foreach source $sources {
    lassign $source x y
    if {$x < $x0 - 0.01 || $x > $x1 + 0.01 || $y > $box_top || $y < $box_bottom - $feed_reach} continue
    if {$feed eq "" || $y > $feed} {
      set feed $y
    }
  }
  if {$feed eq ""} continue
  set bottom [expr {$feed - $strap_width / 2}]
  set right $x1
  for {set index 1} {$index <= $strap_count} {incr index} {
    set left [expr {$x1 + $strap_gap + ($index - 1) * ($strap_width + $strap_gap)}]
    set right [expr {$left + $strap_width}]
    odb::dbSBox_create $wire $m9 [um $left] [um $bottom] [um $right] [um $y1] STRIPE
    incr added_stripes
    set x [expr {($left + $right) / 2}]
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      set y [expr {($sy0 + $sy1) / 2}]
      if {$y < $bottom + 0.8 || $y > $y1 - 0.8 || $x < $sx0 || $x > $sx1} continue
      odb::dbSBox_create $wire $via8 [um $x] [um $y] STRIPE
      incr added_vias
    }
  }
  # Bars at the feed point and at the far end join the new stripes to the
  # bump's own stripe.
  odb::dbSBox_create $wire $m9 [um $x0] [um $bottom] [um $right] [um [expr {$bottom + $strap_width}]] STRIPE
  odb::dbSBox_create $wire $m9 [um $x0] [um [expr {$y1 - $strap_width}]] [um $right] [um $y1] STRIPE
  incr added_bars 2
  puts [format "Stripe at x %.1f: feed at y %.1f, %d stripes of %.1f um to x %.1f, up to y %.1f" \
    $centre $feed $strap_count $strap_width $right $y1]
}
puts "IR ECO: $added_stripes M9 stripes, $added_bars M9 bars and $added_vias M8 to M9 vias added on $hot_spot_net"

# CLOCK BUFFERS IN THE HOT SPOT
# Clock buffers that cluster in the hot spot would be moved apart. The
# north end of the west arm holds the slice alone, so the count is reported.
set clock_buffers 0
foreach inst [$design getInsts] {
  set name [$inst getName]
  if {![string match clock* $name] && ![string match clkbuf* $name]} continue
  lassign [$inst getLocation] x y
  if {[inside [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $hot_spot_box]} {
    incr clock_buffers
  }
}
puts "Clock buffers in the hot spot: $clock_buffers"
