# Timing report of a stage

# Print setup and hold at the worst corner, each clock's setup, the limit
# violations and the area on lines that the run table is filled from
proc report_stage_timing {stage} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $stage $setup $total $hold $hold_total]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
    if {[llength $paths] > 0} {
      puts [format "%s: worst setup slack of %s %.1f ps" $stage $name [get_property [lindex $paths 0] slack]]
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -path_delay min -group_path_count 3 -format end -digits 1
  report_checks -path_delay max -digits 1 -fields {fanout cap slew}
  report_clock_skew -digits 1

  set area 0.0
  set cells 0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { continue }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  puts [format "%s: %d cells, %.1f um2 of cells" $stage $cells $area]
}
