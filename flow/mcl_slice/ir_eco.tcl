# IR ECO
# The slice's worst drop lies in the short rows beside the SRAMs' inner top
# corners, where a row begins after the macro's halo and reaches the supply
# only through its M2 rail to the first M5 strap pair. Each SRAM's clock
# driver stands in such a row and toggles in every cycle. Each driver is
# moved onto the nearest M5 strap pair outside the macro and its halo, and
# its nets are routed again.
set design [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# M5 strap positions of VDD, in um
set straps {}
foreach swire [[$design findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend straps [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  }
}
set straps [lsort -real -unique $straps]

set moved {}
foreach inst [$design getInsts] {
  if {![string match u_*_ram.u_macro_clock [$inst getName]]} continue
  set macro [$design findInst [string map {u_macro_clock u_macro} [$inst getName]]]
  set box [$macro getBBox]
  set left [expr {double([$box xMin]) / $dbu - $sram_halo}]
  set right [expr {double([$box xMax]) / $dbu + $sram_halo}]
  lassign [$inst getLocation] x y
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set centre [expr {double($x) / $dbu + $width / 2}]

  # Nearest strap outside the macro and its halo, with the cell wholly
  # outside too.
  set best ""
  foreach strap $straps {
    if {$strap - $width / 2 < $right && $strap + $width / 2 > $left} continue
    if {$best eq "" || abs($strap - $centre) < abs($best - $centre)} {
      set best $strap
    }
  }
  set target [expr {round(($best - $width / 2) * $dbu)}]
  $inst setLocation $target $y
  lappend moved $inst
  puts [format "%s moved from x %.3f to %.3f, onto the strap at %.3f" [$inst getName] [expr {double($x) / $dbu}] \
    [expr {double($target) / $dbu}] $best]
}
if {[llength $moved] != 3} {
  error "[llength $moved] SRAM clock drivers found, not three"
}

# Only the drivers and the cells that they push aside move, so every other
# cell is locked while the rows are legalized.
remove_fillers
set locked {}
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTES
# The drivers' input and output nets lose their wires and are routed again
# with the rest left as they are.
set touched {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
}
global_route -start_incremental
foreach net [lsort -unique $touched] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $build/eco/drc_route.rpt -bottom_routing_layer M2 -top_routing_layer M6
filler_placement [filler_cells]
global_connect
puts "IR ECO: [llength $moved] clock drivers moved, [llength [lsort -unique $touched]] nets routed again"
