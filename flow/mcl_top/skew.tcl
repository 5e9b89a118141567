# CLOCK BALANCE
# The slices' registers are reached through their clock pins and the tree
# inside each slice. The middle of its earliest and latest flip-flop, added
# to the pin's arrival, is taken as that slice's own arrival. The top's
# registers are balanced against the mean of the eight.

proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk edge reaches [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc liberty_table {text type} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp $pattern $text -> template values]} {
    error "no $type in the slice's Liberty view"
  }
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  list [split $index ,] [split $values ,]
}

proc interpolate {table value} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $index $i+1]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  expr {$y0 + ($y1 - $y0) * ($value - $x0) / ($x1 - $x0)}
}

# Middle of the earliest and latest flip-flop behind the slice's pin: the
# view's earliest clock tree path at the pin's slew, plus half the spread of
# the flip-flops that the slice's views stage measured. The view's latest
# path ends at an SRAM clock pin, which the balance leaves out.
proc slice_insertion {corner slew} {
  global slice_views slice_master insertion_tables
  set corner [string toupper $corner]
  if {![info exists insertion_tables($corner)]} {
    set file [open $slice_views/${slice_master}_$corner.lib]
    set text [read $file]
    close $file
    set file [open $slice_views/${slice_master}_$corner.insertion]
    lassign [read $file] first last
    close $file
    set insertion_tables($corner) [list [liberty_table $text min_clock_tree_path] [expr {($last - $first) / 2}]]
  }
  lassign $insertion_tables($corner) early half_spread
  expr {[interpolate $early $slew] + $half_spread}
}

proc slice_clock_pins {} {
  global slice_master
  get_pins -of_objects [get_cells -filter "ref_name == $slice_master" *] -filter "name == clk"
}

proc top_register_clock_pins {{step 1}} {
  set pins {}
  set count 0
  foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    if {[incr count] % $step == 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Figures of one corner: slice pins, slices' own arrival, top registers. A
# step above 1 samples the registers, for a quick look while the tree is
# built.
proc clock_balance {corner {step 1}} {
  set pins {}
  set own {}
  set slew_side [expr {$corner eq "ff" ? "slew_min_rise" : "slew_max_rise"}]
  foreach pin [slice_clock_pins] {
    set arrival [clock_arrival $pin $corner]
    lappend pins $arrival
    lappend own [expr {$arrival + [slice_insertion $corner [get_property $pin $slew_side]]}]
  }
  set registers [lmap pin [top_register_clock_pins $step] {clock_arrival $pin $corner}]
  set common [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  dict create pins $pins pin_spread [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
    common $common register_mean $mean register_low $low register_high $high \
    offset [expr {$mean - $common}] worst [expr {max($high - $common, $common - $low)}]
}

proc skew_report {} {
  puts "Clock clk: slice pins, the slices' own arrival (pin and the middle of the slice's tree) and the top's registers, in ps"
  puts [format "%-6s %-48s %7s %8s %8s %8s %8s %8s %8s" corner "slice pins 0 to 7" spread common reg_min reg_mean reg_max offset worst]
  foreach corner {ss ff} {
    set figures [clock_balance $corner]
    puts [format "%-6s %-48s %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner \
      [join [lmap value [dict get $figures pins] {format %.0f $value}] " "] [dict get $figures pin_spread] \
      [dict get $figures common] [dict get $figures register_low] [dict get $figures register_mean] \
      [dict get $figures register_high] [dict get $figures offset] [dict get $figures worst]]
  }
}
