# FINAL CHECKS
# The router's own rule check and the antenna check find nothing, and each
# count goes into the stage's checks report.
proc check_layout {stage} {
  global build
  file mkdir $build/$stage
  drt::check_drc -output_file $build/$stage/drc.rpt
  set category [[ord::get_db_block] findMarkerCategory DRC]
  set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  if {$markers} {
    check_failed $stage "$markers routing rule violations (drc.rpt)"
  }
  set antennas [check_antennas -report_file $build/$stage/antenna.rpt]
  if {$antennas} {
    check_failed $stage "$antennas antenna violations (antenna.rpt)"
  }
  check_passed $stage "routing rules and antennas"
}

# FINAL REPORTS
# Extracted timing at both corners, the clock's spread, wire by layer and
# area.
proc final_reports {{stage final}} {
  global build
  stage_report $stage timing {
    foreach corner {ss ff} {
      puts [format "%s setup: worst %.1f, total %.1f; hold: worst %.1f, total %.1f" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    foreach corner {ss ff} {
      report_clock_skew -corner $corner -digits 1
      report_clock_skew -corner $corner -hold -digits 1
    }
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1
  }
  stage_report $stage wire {report_wire_length -summary -detailed_route}
  stage_report $stage area {
    report_design_area
    report_cell_usage
  }
}

# NET NAMES
# A net that shares its name with an instance can't be read back from SPEF,
# where its inner nodes (NAME:N) read as pins of that instance. Such nets are
# renamed before the final database is written.
proc separate_net_names {} {
  set design [ord::get_db_block]
  foreach net [$design getNets] {
    set name [$net getName]
    if {[$design findInst $name] ne "NULL"} {
      $net rename ${name}_net
      puts "Net $name renamed ${name}_net, apart from its instance"
    }
  }
}
