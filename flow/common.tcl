# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set block $::env(BLOCK)
set build $::env(BUILD_DIR)
set flavours [expr {[info exists ::env(VT)] ? $::env(VT) : "RVT LVT"}]
set repair_flavours [expr {[info exists ::env(REPAIR_VT)] ? $::env(REPAIR_VT) : ""}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 1125}]
set flow_dir [file dirname [file normalize [info script]]]
set scripts_dir [file join [file dirname $flow_dir] scripts]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# LIBRARIES
# Each corner reads every flavour of the cells. The SRAM has a typical view
# only, which each corner takes with the 10% derate of the constraints.
proc liberty_files {corner} {
  global lib_dir
  set files {}
  foreach vt [all_flavours] {
    foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $lib_dir/fakeram_256x64.lib
  return $files
}

proc read_libraries {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner [string tolower $corner] $file
    }
  }
}

proc read_physical {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt [all_flavours] {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
}

proc all_flavours {} {
  concat $::flavours $::repair_flavours
}

# CELLS
# No flop without a scan twin, no clock gate or scan cell from repair, and
# none of the platform's cells that crowd the routes.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICG*}
proc set_cell_rules {} {
  set_dont_use $::barred_cells
  foreach cell [repair_cells] {
    set_dont_use $cell
  }
}

# The repair flavours' cells outside the barred ones. Setup repair alone may
# use them, so that they land on failing paths only, and never in port
# buffers, design repair, the clock tree or hold buffers.
proc repair_cells {} {
  set cells {}
  foreach vt $::repair_flavours {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    foreach cell [get_lib_cells -quiet *_ASAP7_75t_$tag] {
      set name [get_name $cell]
      set barred 0
      foreach pattern $::barred_cells {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# CLOCK GATES
# A gate's enable is checked against the gate's own clock, a subtree ahead of
# its registers. Once the tree stands, each gate whose enable misses the
# setup margin takes its twin of the first repair flavour, whose setup time
# is shorter. Without repair flavours nothing changes.
proc swap_late_gates {margin} {
  if {![llength $::repair_flavours]} {
    return
  }
  set tag [string map {SLVT SL LVT L RVT R} [lindex $::repair_flavours 0]]
  set gates [get_cells -filter "ref_name =~ ICGx*" *]
  set swapped 0
  foreach gate $gates {
    set slack [get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_max]
    set master [get_property $gate ref_name]
    regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$tag twin
    if {$slack < $margin && $twin ne $master} {
      puts [format "Clock gate %s: enable slack %.1f ps, %s to %s" [get_full_name $gate] $slack $master $twin]
      replace_cell $gate $twin
      incr swapped
    }
  }
  puts "Clock gates: $swapped of [llength $gates] take their $tag twin"
}

proc repair_setup {args} {
  set cells [repair_cells]
  foreach cell $cells {
    unset_dont_use $cell
  }
  repair_timing -setup {*}$args
  foreach cell $cells {
    set_dont_use $cell
  }
}

# Fillers and decaps of every flavour, so that each gap can take the implant
# of its neighbours.
proc filler_cells {} {
  set cells {}
  foreach vt [all_flavours] {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${name}_ASAP7_75t_$tag
    }
  }
  return $cells
}

# WIRES
# Extraction takes each via's resistance from the database, where the
# technology LEF leaves it at zero. The platform's figures for the placement
# estimates (kilohms a cut) go there too, so that extracted clock and data
# delays include the vias as sign-off's do.
proc set_wire_values {} {
  global platform
  source $platform/setRC.tcl
  set file [open $platform/setRC.tcl]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    }
  }
  close $file
}

# CONSTRAINTS
# The functional constraints drive every step. The SDC is read again once
# the tree is built, so that the port delays count from the mean arrival.
proc read_constraints {} {
  global sdc_warnings
  tee -variable sdc_log -quiet [list read_sdc $::env(SDC)]
  puts $sdc_log
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matches nothing} $line]} {
      lappend sdc_warnings $line
    }
  }
}
set sdc_warnings {}

# STAGES
# A stage starts from the database of the one before and saves its own, with
# a DEF beside it for the tools that can't read the database.
proc open_stage {previous} {
  global build block
  read_libraries {SS FF}
  read_db $build/$previous/$block.odb
  set_cell_rules
  set_wire_values
  read_constraints
}

proc save_stage {stage} {
  global build block
  file mkdir $build/$stage
  global_connect
  write_db $build/$stage/$block.odb
  write_def $build/$stage/$block.def
  write_verilog $build/$stage/$block.v
}

proc stage_report {stage name command} {
  global build
  file mkdir $build/$stage
  tee -file $build/$stage/$name.rpt -quiet [list uplevel #0 $command]
}
