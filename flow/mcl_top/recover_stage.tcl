source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/$block/setup.tcl
source $flow_dir/$block/skew.tcl
source $flow_dir/$block/recover.tcl

set ::clock_tree_built 1
open_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/recover
set swap_file $build/recover/swaps.tsv

# SETTINGS
# The floor is the setup slack at SS that every path keeps, on the sign-off
# extractor's parasitics of the routed top. The router's own extraction
# read the recovered top's receive-to-window paths 14 ps faster than
# sign-off, so a floor on it left paths below the goal. The floor leaves
# 10 ps above the grade's goal of +20 ps for the IR ECO. Hold keeps the
# repair's 5 ps. A cell steps only with 3 ps above the floor, and not where
# its output slew at SS is within 30% of the library's 320 ps limit, since
# an RVT twin drives up to 30% slower.
set setup_floor 30.0
set hold_floor 5.0
set step_guard 3.0
set slew_ceiling 230.0
set batch_size 1000

proc timing_line {} {
  format "setup %.1f ps at SS, hold %.1f ps at FF" \
    [worst_slack -max -corner ss] [worst_slack -min -corner ff]
}

if {$::env(RECOVER_STEP) eq "select"} {
  # SELECTION
  # This session only writes the list of swaps, and the apply step makes
  # them on the routed database.
  read_spef $build/recover/route.spef
  set start_line [timing_line]
  puts "Before recovery: $start_line"
  flavour_table "Before recovery"

  # A floor above the routed slack would undo nothing, so the floor is at
  # most what the route left.
  set floor [expr {min($setup_floor, [worst_slack -max -corner ss])}]
  set hold [expr {min($hold_floor, [worst_slack -min -corner ff])}]
  set candidates [recovery_candidates]
  set original [dict create]
  set stuck [dict create]
  set round 0
  while 1 {
    set ranked {}
    foreach {cell pin} $candidates {
      set name [get_full_name $cell]
      if {[dict exists $stuck $name]} continue
      set master [get_property $cell ref_name]
      set tag [flavour_tag $master]
      if {![dict exists $slower_twin $tag]} continue
      set slack [pin_slack $pin]
      if {$slack < $floor + $step_guard || [pin_slew $pin] > $slew_ceiling} continue
      lappend ranked [list $slack $cell $name $master [twin_name $master [dict get $slower_twin $tag]]]
    }
    if {![llength $ranked]} break
    set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch_size - 1}]]

    # Least critical first
    set batch [dict create]
    foreach item $ranked {
      lassign $item slack cell name master twin
      replace_cell $cell $twin
      dict set batch $name [list $cell $master]
      if {![dict exists $original $name]} {
        dict set original $name [list $cell $master]
      }
    }

    # Every cell of the batch on a path below a floor steps back and stays.
    set stepped_back 0
    while {[llength [set failing [failing_cells $batch $floor $hold]]]} {
      foreach name $failing {
        lassign [dict get $batch $name] cell master
        replace_cell $cell $master
        dict set stuck $name 1
        dict unset batch $name
        incr stepped_back
      }
    }
    incr round
    puts [format "Round %d: slack %.1f to %.1f ps, %d stepped, %d stepped back; %s" $round \
      [lindex $ranked 0 0] [lindex $ranked end 0] [dict size $batch] $stepped_back [timing_line]]
  }

  # SWAP LIST
  set file [open $swap_file w]
  set swaps 0
  foreach {name entry} $original {
    lassign $entry cell master
    set now [get_property $cell ref_name]
    if {$now ne $master} {
      puts $file "$name\t$master\t$now"
      incr swaps
    }
  }
  close $file
  puts "Recovery: $swaps cells take a slower twin after $round rounds, [dict size $stuck] kept where a path fell below a floor"
  puts "After recovery: [timing_line] (before: $start_line)"
  flavour_table "After recovery"
} else {
  # SWAPS
  # Twins share the footprint and the pins, so the routed wires stay.
  set design [ord::get_db_block]
  set file [open $swap_file]
  set swaps 0
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name master twin
    set inst [$design findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      error "swap list: no $name of $master in the routed database"
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    incr swaps
  }
  close $file
  puts "Recovery: $swaps cells take their slower twin"

  # FILL
  # The fillers are placed again, so that each gap takes the flavour of its
  # new neighbours.
  remove_fillers
  filler_placement [filler_cells]
  global_connect
  check_placement
  save_stage recover

  # REPORTS
  read_spef $build/recover/route.spef
  source $flow_dir/checks.tcl
  check_supplies recover
  stage_report recover skew {skew_report}
  stage_report recover timing {
    foreach corner {ss ff} {
      puts [format "%s setup: worst %.1f, total %.1f; hold: worst %.1f, total %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    puts "max slew violations [sta::max_slew_violation_count], max capacitance violations\
      [sta::max_capacitance_violation_count], max fanout violations [sta::max_fanout_violation_count]"
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
  }
  stage_report recover flavours {flavour_table "Cells and leakage at SS by class"}
}
