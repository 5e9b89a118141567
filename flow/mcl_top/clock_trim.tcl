# CLOCK TRIM
# Placement estimates put the routed arm trunks and the delay line tens of ps
# off, so the trunk's leaves and branches and the delay line are sized again
# on extracted wires. Only masters change, so the wires stay valid and the
# next detailed route mends the pins of the resized cells. Each cell in turn
# takes the size that gives the smallest worst figure over both corners, the
# worse of the slice pins' spread and the top's registers' distance from the
# slices' arrival.
# The sizes keep the trunk's flavour.
regexp {_ASAP7_75t_([A-Z]+)$} [dict get $trunk_buffers root] -> trunk_tag
set trim_sizes {}
foreach {kind sizes} {
  leaf   {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
  branch {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  delay  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx12f}
  loop   {BUFx12f BUFx16f BUFx24}
} {
  dict set trim_sizes $kind [lmap size $sizes {string cat $size _ASAP7_75t_ $trunk_tag}]
}
set trim_step 5

proc trim_score {} {
  global trim_step
  set score 0.0
  foreach corner {ss ff} {
    set figures [clock_balance $corner $trim_step]
    set score [expr {max($score, [dict get $figures pin_spread], [dict get $figures worst])}]
  }
  return $score
}

proc trim_cells {} {
  global trim_sizes
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_leaf_* $name]} {
      lappend cells [list $inst leaf]
    } elseif {[regexp {^clock_(west|south)_(branch\d|middle|head)$} $name]} {
      lappend cells [list $inst branch]
    } elseif {[regexp {^clock_delay_(out|back)$} $name]} {
      lappend cells [list $inst loop]
    } elseif {[string match clock_delay* $name]} {
      lappend cells [list $inst delay]
    }
  }
  return $cells
}

foreach item [trim_cells] {
  unset_dont_touch [get_cells [[lindex $item 0] getName]]
}

set best [trim_score]
puts [format "Clock trim: %.1f ps before" $best]
foreach round {1 2} {
  foreach item [trim_cells] {
    lassign $item inst kind
    set kept [[$inst getMaster] getName]
    foreach size [dict get $trim_sizes $kind] {
      if {$size eq [[$inst getMaster] getName]} continue
      replace_cell [$inst getName] $size
      set score [trim_score]
      if {$score < $best - 0.2} {
        set best $score
        set kept $size
      }
    }
    if {$kept ne [[$inst getMaster] getName]} {
      replace_cell [$inst getName] $kept
    }
  }
  puts [format "Clock trim: %.1f ps after round %d" $best $round]
}
foreach item [trim_cells] {
  set inst [lindex $item 0]
  puts [format "  %-24s %s" [$inst getName] [[$inst getMaster] getName]]
  set_dont_touch [get_cells [$inst getName]]
}
