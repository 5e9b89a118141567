# FLAVOURS
# Each step takes a cell to the twin with the next higher threshold voltage.
set slower_twin {SL L L R}

proc flavour_tag {master} {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc twin_name {master tag} {
  regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$tag
}

# CANDIDATES
# Combinational cells of the data paths. The clock tree, the arm trunks, the
# delay line, clock gates and registers keep their flavour, since the
# insertion delay and the tracking of the slices' clock pins at SS and FF
# rest on them.
set kept_names {clkbuf* clkload* clock_*}
set kept_masters {^(ASYNC_|DFF|SDF|ICG|DHL|DLL|TIE|FILLER|DECAP|TAPCELL)}

proc recovery_candidates {} {
  global kept_names kept_masters
  set candidates {}
  set counts [dict create kept_name 0 kept_master 0 clock_net 0 candidate 0]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[flavour_tag $master] ni {SL L}} continue
    set name [get_full_name $cell]
    set reason ""
    foreach pattern $kept_names {
      if {[string match $pattern $name]} {
        set reason kept_name
      }
    }
    if {$reason eq "" && [regexp $kept_masters $master]} {
      set reason kept_master
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {$reason eq ""} {
      foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} {
          set reason clock_net
        }
      }
    }
    if {$reason eq "" && [llength $outputs] != 1} {
      set reason kept_master
    }
    if {$reason ne ""} {
      dict incr counts $reason
      continue
    }
    dict incr counts candidate
    lappend candidates $cell [lindex $outputs 0]
  }
  puts "Recovery candidates: [dict get $counts candidate]; kept: clock names [dict get $counts kept_name],\
    registers, gates and physical cells [dict get $counts kept_master], on clock nets [dict get $counts clock_net]"
  return $candidates
}

# SLACK
# An unconstrained pin (the scan enable's tree under case analysis, for
# example) counts as far from critical.
proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e6
  }
  return $slack
}

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    return 0.0
  }
  return $slew
}

# The cells of one batch that lie on a setup path below its floor, or on a
# hold path below the hold floor. A failing path without a cell of the
# batch returns the batch's cells that load or drive one of its nets (a
# twin's input capacitance differs from the cell's), and where there are
# none, the whole batch.
proc failing_cells {batch floor hold_floor} {
  set failing [dict create]
  set ends {}
  set ends [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1]
  lappend ends {*}[find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set hit 0
    set pins [[$end path] pins]
    foreach pin $pins {
      if {[$pin is_top_level_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $batch $name]} {
        dict set failing $name 1
        set hit 1
      }
    }
    if {$hit} continue
    foreach pin $pins {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[$other is_top_level_port]} continue
          set name [get_full_name [$other instance]]
          if {[dict exists $batch $name]} {
            dict set failing $name 1
            set hit 1
          }
        }
      }
    }
    if {!$hit} {
      puts [format "  a path with no cell of the batch on or beside it falls below a floor: slack %.2f ps (%s)" \
        [expr {[$end slack] * 1e12}] [$end min_max]]
      return [dict keys $batch]
    }
  }
  return [dict keys $failing]
}

# CLASSES
# The classes of the SLVT plan, by instance name
set cell_classes {
  window {u_lookup.u_window*}
  dispatch {u_lookup.g_dispatch*}
  receive {u_lookup.u_receive*}
  ports {u_lookup.u_request* u_lookup.u_result* u_reg_port* u_reg_core*}
  setup_repair {rebuffer* remap* split* clone*}
  other_repair {hold* load_slew* input* output*}
  clock {clkbuf* clkload* clock_*}
}

proc table_value {table key {default 0}} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return $default
}

proc cell_class {name} {
  foreach {class patterns} $::cell_classes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $class
      }
    }
  }
  return other
}

# Cells, flavours and leakage at SS of each class. Physical cells and the
# slices are left out.
proc flavour_table {title} {
  set table [dict create]
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set tag [flavour_tag $master]
    if {$tag eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    set class [cell_class [get_full_name $cell]]
    dict incr table $class,all
    dict incr table $class,$tag
    dict incr table total,all
    dict incr table total,$tag
    set leakage [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]
    dict set table $class,leakage [expr {[table_value $table $class,leakage 0.0] + $leakage}]
    dict set table total,leakage [expr {[table_value $table total,leakage 0.0] + $leakage}]
  }
  puts $title
  puts [format "%-14s %8s %8s %8s %8s %7s %10s" class cells SLVT LVT RVT SLVT% leakage_mW]
  foreach class [concat [dict keys $::cell_classes] other total] {
    set all [table_value $table $class,all 0]
    set slvt [table_value $table $class,SL 0]
    puts [format "%-14s %8d %8d %8d %8d %7.1f %10.4f" $class $all $slvt \
      [table_value $table $class,L 0] [table_value $table $class,R 0] \
      [expr {$all ? 100.0 * $slvt / $all : 0.0}] [expr {[table_value $table $class,leakage 0.0] * 1e3}]]
  }
}
