# IR ECO
# The top's VSS drop is set by its M9 stripes. Each bump column has one 4 um
# VSS stripe, fed at every other bump row, and the current of the slices
# runs along it to the feed points: at the west arm's north end, above the
# last bump row, over 50 to 100 um. Beside every VSS stripe three more 4 um
# stripes are added over its whole length, joined to it by M9 bars at each
# of its feed points and at both ends, and tied to every M8 VSS strap that
# they cross by the grid's own via array. Where the die's edge leaves less
# room, fewer stripes are added. The sizes follow from the currents of the
# first sign-off run (doc/plan.rst, IR ECO). The rails of eco_rails are
# widened so, each toward its side: VSS to the east, and at the faster grade
# VDD to the west too, into the gap between two columns.
set design [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

set strap_width 4.0
set strap_gap 2.0
set strap_count 3
set hot_spot_box {0.0 525.0 151.2 574.02}     ;# north of the west arm's last bump row, in um
set edge_margin 2.0

proc um {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc inside {x y box} {
  lassign $box left bottom right top
  expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}
}

# STRIPES, STRAPS AND SOURCES OF THE NET
proc widen_rail {rail side} {
  global design dbu m8 m9 strap_width strap_gap strap_count edge_margin
  set net [$design findNet $rail]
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
    error "no M8 to M9 via on $rail"
  }
  set via_box [$via8 getBBox]
  puts [format "M8 to M9 via %s, %.3f x %.3f um" [$via8 getName] \
    [expr {double([$via_box getDX]) / $dbu}] [expr {double([$via_box getDY]) / $dbu}]]

  # The feed points of the net are the bumps' centres on its stripes.
  set file [open $::env(SUPPLY_SOURCES)]
  set sources {}
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    lassign [split $line \t] layer x y source_net
    if {$source_net eq $rail} {
      lappend sources [list $x $y]
    }
  }
  close $file

  # NEW STRIPES
  set core [$design getCoreArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set west_right 0.0
  foreach row [$design getRows] {
    set box [$row getBBox]
    if {[$box yMin] > 200.0 * $dbu} {
      set west_right [expr {max($west_right, double([$box xMax]) / $dbu)}]
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set added_stripes 0
  set added_vias 0
  set added_bars 0
  foreach stripe $stripes {
    lassign $stripe x0 y0 x1 y1
    set feeds {}
    foreach source $sources {
      lassign $source x y
      if {$x >= $x0 - 0.01 && $x <= $x1 + 0.01 && $y >= $y0 && $y <= $y1} {
        lappend feeds $y
      }
    }
    if {$feeds eq ""} continue

    # The stripes stay inside the rows: in the west arm, short of its inner
    # edge.
    if {$side eq "east"} {
      set limit [expr {$y1 > 200.0 ? $west_right - $edge_margin : $core_right - $edge_margin}]
      set room [expr {$limit - $x1}]
    } else {
      set room [expr {$x0 - $core_left - $edge_margin}]
    }
    set count [expr {min($strap_count, int($room / ($strap_width + $strap_gap)))}]
    if {$count < 1} continue
    set bar_left $x0
    set bar_right $x1
    for {set index 1} {$index <= $count} {incr index} {
      set offset [expr {$strap_gap + ($index - 1) * ($strap_width + $strap_gap)}]
      if {$side eq "east"} {
        set left [expr {$x1 + $offset}]
        set right [expr {$left + $strap_width}]
        set bar_right $right
      } else {
        set right [expr {$x0 - $offset}]
        set left [expr {$right - $strap_width}]
        set bar_left $left
      }
      odb::dbSBox_create $wire $m9 [um $left] [um $y0] [um $right] [um $y1] STRIPE
      incr added_stripes
      set x [expr {($left + $right) / 2}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set y [expr {($sy0 + $sy1) / 2}]
        if {$y < $y0 + 0.8 || $y > $y1 - 0.8 || $x < $sx0 || $x > $sx1} continue
        odb::dbSBox_create $wire $via8 [um $x] [um $y] STRIPE
        incr added_vias
      }
    }

    # Bars at each feed point and at both ends join the new stripes to the
    # bump's own stripe.
    set bars [list $y0 [expr {$y1 - $strap_width}]]
    foreach feed $feeds {
      lappend bars [expr {$feed - $strap_width / 2}]
    }
    foreach bottom $bars {
      odb::dbSBox_create $wire $m9 [um $bar_left] [um $bottom] [um $bar_right] [um [expr {$bottom + $strap_width}]] STRIPE
      incr added_bars
    }
    puts [format "Stripe at x %.1f: %d feed points, %d stripes of %.1f um to x %.1f, y %.1f to %.1f" \
      [expr {($x0 + $x1) / 2}] [llength $feeds] $count $strap_width [expr {$side eq "east" ? $bar_right : $bar_left}] $y0 $y1]
  }
  puts "IR ECO: $added_stripes M9 stripes, $added_bars M9 bars and $added_vias M8 to M9 vias added on $rail"
}

foreach {rail side} $eco_rails {
  widen_rail $rail $side
}

# M8 BARS
# Where a point drains along M8 to the stripes of a feed point, M8 bars of
# the rail are added beside each of its M8 straps whose centre lies in the
# box, one on each side, across the box's width (eco_bars: rail, box in
# um, bar width). The straps keep the grid's 1.6 um and the bars stay
# apart from them, since M8 is at most 2 um wide: the bar fills the gap to
# the other rail's strap, less the 1 um spacing of wide M8 on each side.
# Each bar meets every M9 stripe of the rail that it crosses through the
# grid's via array. The bars join the stripes of neighbouring columns, so
# that the current finds the nearest feed point.
proc add_bars {rail box width} {
  global design dbu m8 m9
  lassign $box box_left box_bottom box_right box_top
  set net [$design findNet $rail]
  set straps {}
  set stripes {}
  set via8 ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {$via8 eq "" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M8"} {
          set via8 [$sbox getBlockVia]
        }
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      set x0 [expr {double([$sbox xMin]) / $dbu}]
      set x1 [expr {double([$sbox xMax]) / $dbu}]
      set y0 [expr {double([$sbox yMin]) / $dbu}]
      set y1 [expr {double([$sbox yMax]) / $dbu}]
      if {$layer eq "M8" && $x1 - $x0 > $y1 - $y0} {
        set centre [expr {($y0 + $y1) / 2}]
        if {$centre >= $box_bottom && $centre <= $box_top} {
          lappend straps [list $x0 $x1 $centre [expr {$y1 - $y0}]]
        }
      } elseif {$layer eq "M9" && $y1 - $y0 > $x1 - $x0} {
        lappend stripes [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {$via8 eq ""} {
    error "no M8 to M9 via on $rail"
  }
  set via_height [expr {double([[$via8 getBBox] getDY]) / $dbu}]
  set pitch [expr {2 * [lindex [lsort -real -increasing [strap_distances $rail]] 0]}]
  set spacing 1.0
  set core [$design getCoreArea]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  set wire [odb::dbSWire_create $net ROUTED]
  set bars 0
  set vias 0
  foreach strap $straps {
    lassign $strap x0 x1 centre strap_width
    # The other rail's straps lie half a pitch away on either side.
    set room [expr {$pitch / 2 - $strap_width - 2 * $spacing}]
    if {$room < $width - 1e-6 || $width < $via_height} {
      error [format "no room for a %.1f um bar beside the %s strap at y %.2f" $width $rail $centre]
    }
    set left [expr {max($x0, $box_left)}]
    set right [expr {min($x1, $box_right)}]
    foreach side {1 -1} {
      set near [expr {$centre + $side * ($strap_width / 2 + $spacing)}]
      set far [expr {$near + $side * $width}]
      set bottom [expr {min($near, $far)}]
      set top [expr {max($near, $far)}]
      if {$bottom < $core_bottom || $top > $core_top} continue
      odb::dbSBox_create $wire $m8 [um $left] [um $bottom] [um $right] [um $top] STRIPE
      incr bars
      set y [expr {($bottom + $top) / 2}]
      foreach stripe $stripes {
        lassign $stripe sx0 sy0 sx1 sy1
        set x [expr {($sx0 + $sx1) / 2}]
        if {$x < $left || $x > $right || $y < $sy0 + 0.8 || $y > $sy1 - 0.8} continue
        odb::dbSBox_create $wire $via8 [um $x] [um $y] STRIPE
        incr vias
      }
    }
  }
  puts [format "IR ECO: %d M8 bars of %.1f um and %d M8 to M9 vias added on %s in x %.1f to %.1f, y %.1f to %.1f" \
    $bars $width $vias $rail $box_left $box_right $box_bottom $box_top]
}

# Distances from the rail's M8 straps to the nearest strap of the other
# rail, centre to centre, in um.
proc strap_distances {rail} {
  global design dbu
  set centres {}
  foreach name {VDD VSS} {
    foreach swire [[$design findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} continue
        if {[$sbox getDX] < [$sbox getDY]} continue
        dict lappend centres $name [expr {double([$sbox yMin] + [$sbox yMax]) / 2 / $dbu}]
      }
    }
  }
  set other [expr {$rail eq "VSS" ? "VDD" : "VSS"}]
  set distances {}
  foreach own [lrange [lsort -real -unique [dict get $centres $rail]] 0 9] {
    set nearest {}
    foreach centre [dict get $centres $other] {
      lappend nearest [expr {abs($centre - $own)}]
    }
    lappend distances [lindex [lsort -real $nearest] 0]
  }
  return $distances
}

if {![info exists eco_bars]} {
  set eco_bars {}
}
foreach {rail box width} $eco_bars {
  add_bars $rail $box $width
}

# CLOCK BUFFERS IN THE HOT SPOT
# Clock buffers that cluster in the worst spot would be moved apart. The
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
