# SESSION SETTINGS
# One corner and one mode a session. PARTS names timing, skew or both.
set name $::env(CHECK_NAME)
set corner $::env(CORNER)
set mode $::env(MODE)
set parts $::env(PARTS)
set report_file $::env(REPORT)
set constraints_dir [file join [file dirname [file normalize [info script]]] .. constraints]
set passed 0
set failed 0

proc judge {item ok text} {
  global passed failed report
  if {$ok} {
    incr passed
    set line "pass  $item: $text"
  } else {
    incr failed
    set line "FAIL  $item: $text"
  }
  puts $line
  puts $report $line
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "no file $path"
  }
  return $path
}

# LIBRARIES
# Every flavour of the cells at the session's corner, and the SRAM's typical
# view, which the constraints derate.
proc read_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      read_liberty [need_file $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz]
    }
    read_liberty [need_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  read_liberty [need_file $lib_dir/fakeram_256x64.lib]
}

# DESIGN
# Cells without timing (taps, fillers) become empty boxes. Any other cell
# that no Liberty file has stops the check.
proc link_flat {top_netlist slice_netlist} {
  read_verilog [need_file $top_netlist]
  read_verilog [need_file $slice_netlist]
  link_design mcl_top
  set missing {}
  set ::leaf_cells 0
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell is_hierarchical]} continue
    incr ::leaf_cells
    if {[get_property $cell liberty_cell] ne "NULL"} continue
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $missing} {
      lappend missing $master
    }
  }
  if {[llength $missing]} {
    error "no Liberty cell for [join $missing {, }]"
  }
  set slices [get_cells -filter "ref_name == mcl_slice" *]
  if {![llength $slices]} {
    error "no instance of mcl_slice in $top_netlist"
  }
  return $slices
}

# PARASITICS
# The top's file covers the nets up to the slice pins, each slice copy's
# file the nets inside it.
proc read_parasitics {top_spef slice_spef slices} {
  read_spef [need_file $top_spef]
  foreach slice $slices {
    read_spef -path [get_full_name $slice] [need_file $slice_spef]
  }
}

# A file that misses the netlist leaves its nets without parasitics, which
# reads as fast timing. Tie cells and the like are few, so 1% is allowed.
proc check_annotation {} {
  global corner mode report
  with_output_to_variable annotation {report_parasitic_annotation}
  puts $report $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unread parasitic annotation report"
  }
  set limit [expr {int(0.01 * $::leaf_cells)}]
  judge "parasitics $corner $mode" [expr {$bare + $partial <= $limit}] \
    "$bare drivers without parasitics and $partial in part, at most $limit"
}

# CONSTRAINTS
# The top's mode constraints with the clocks propagated, as after the tree.
# The SRAM derate of the slice's own constraints is added, since the top's
# file has no SRAM of its own.
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  read_sdc [need_file $::constraints_dir/mcl_slice.sram.sdc]
  set_propagated_clock [all_clocks]
}

# TIMING
proc check_timing {} {
  global corner mode report
  foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    judge "$check $corner $mode" [expr {$worst >= 0}] \
      [format "WNS %.1f ps, TNS %.1f ps" $worst $total]
  }
  puts $report ""
  foreach side {max min} {
    with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 5 -fields {fanout cap slew} -digits 1]
    puts $report $paths
  }
}

# CLOCK ARRIVALS
# The arrival at a pin is the middle of its early and late arrival, so the
# derates of both sides cancel. Only flops of the rising core clock count.
# Clock gates are no sinks of the tree, and SRAMs are listed apart. Without
# LEF an SRAM is known by its Liberty memory group alone.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc clock_sinks {} {
  set sinks {flops {} memories {}}
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set cell [$pin instance]
    set master [get_property $cell liberty_cell]
    if {[get_property $master is_memory] || [get_property $master is_macro]} {
      dict lappend sinks memories $pin
      continue
    }
    if {[get_property $master is_clock_gate]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict lappend sinks flops $pin
    }
  }
  return $sinks
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc middle {values} {
  expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2.0}
}

# SKEW
# Budgets: 30 ps among the slice clock pins, 40 ps among the registers of a
# slice, 30 ps between the top's registers and the slices' own arrival, and
# 100 ps over every register of both levels. A slice's own arrival is its
# pin's arrival plus its insertion delay, taken as the middle of its
# earliest and latest register, so the worst skew between a top register
# and a slice register is the offset from the middle plus half the spread.
proc check_skew {slices} {
  global corner report
  set pin_times {}
  set slice_times {}
  set memory_times {}
  set top_times {}
  foreach slice $slices {
    set label [get_full_name $slice]
    dict set pin_times $label [arrival [get_pins $label/clk]]
    dict set slice_times $label {}
    dict set memory_times $label {}
  }
  set sinks [clock_sinks]
  foreach pin [dict get $sinks flops] {
    set label [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $slice_times $label]} {
      dict lappend slice_times $label [arrival $pin]
    } else {
      lappend top_times [arrival $pin]
    }
  }
  foreach pin [dict get $sinks memories] {
    set label [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $memory_times $label]} {
      dict lappend memory_times $label [arrival $pin]
    }
  }
  if {![llength $top_times]} {
    error "no register of the top on the rising edge of clk"
  }

  puts $report "Clock clk at $corner, arrivals in ps"
  puts $report [format "%-10s %9s %9s %9s %9s %9s %9s %9s %9s" instance "clk pin" registers "reg min" "reg mean" "reg max" middle \
    "SRAM min" "SRAM max"]
  set own {}
  set worst_spread 0.0
  set worst_slice ""
  dict for {label times} $slice_times {
    if {![llength $times]} {
      error "no register of clk in $label"
    }
    lappend own [middle $times]
    if {[spread $times] >= $worst_spread} {
      set worst_spread [spread $times]
      set worst_slice $label
    }
    set memories [dict get $memory_times $label]
    set memory_range [expr {[llength $memories] ? [format "%9.1f %9.1f" [tcl::mathfunc::min {*}$memories] \
      [tcl::mathfunc::max {*}$memories]] : ""}]
    puts $report [format "%-10s %9.1f %9d %9.1f %9.1f %9.1f %9.1f %s" $label [dict get $pin_times $label] [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [middle $times] $memory_range]
  }
  puts $report [format "%-10s %9s %9d %9.1f %9.1f %9.1f %9.1f" top "" [llength $top_times] \
    [tcl::mathfunc::min {*}$top_times] [mean $top_times] [tcl::mathfunc::max {*}$top_times] [middle $top_times]]
  puts $report ""

  set pins [dict values $pin_times]
  judge "slice pins $corner" [expr {[spread $pins] <= 30}] \
    [format "clock pin arrivals %.1f to %.1f ps, spread %.1f ps (limit 30)" \
      [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] [spread $pins]]
  judge "inside a slice $corner" [expr {$worst_spread <= 40}] \
    [format "worst register spread %.1f ps in %s (limit 40)" $worst_spread $worst_slice]
  set common [mean $own]
  set offset [expr {max([tcl::mathfunc::max {*}$top_times] - $common, $common - [tcl::mathfunc::min {*}$top_times])}]
  judge "top against slices $corner" [expr {$offset <= 30}] \
    [format "slices' own arrival %.1f ps, top registers %.1f to %.1f ps, worst %.1f ps (limit 30)" $common \
      [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times] $offset]
  set all [concat $top_times {*}[dict values $slice_times]]
  judge "both levels $corner" [expr {[spread $all] <= 100}] \
    [format "%d registers from %.1f to %.1f ps, spread %.1f ps (limit 100)" [llength $all] \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [spread $all]]
}

# SESSION
# Anything that can't be read counts as one failure.
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "$name at $corner in mode $mode"
puts $report "top: $::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts $report "slice: $::env(SLICE_NETLIST) $::env(SLICE_SPEF)"
puts $report "constraints: $::env(SDC)"
puts $report ""
set status [catch {
  if {![llength $parts] || [llength [lsearch -all -inline -not -regexp $parts {^(timing|skew)$}]]} {
    error "PARTS must name timing, skew or both, not '$parts'"
  }
  read_libraries $corner
  set slices [link_flat $::env(TOP_NETLIST) $::env(SLICE_NETLIST)]
  read_parasitics $::env(TOP_SPEF) $::env(SLICE_SPEF) $slices
  read_constraints $::env(SDC)
  check_annotation
  if {"timing" in $parts} {
    check_timing
  }
  if {"skew" in $parts} {
    check_skew $slices
  }
} message]
if {$status} {
  incr failed
  puts "FAIL  $name $corner $mode: $message"
  puts $report "FAIL  $name $corner $mode: $message"
}
puts $report "$name: $passed passed, $failed failed"
close $report
puts "$name: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
