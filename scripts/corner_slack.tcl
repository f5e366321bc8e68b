# Slack of one corner on a final layout

source flow/settings.tcl
source flow/load.tcl
read_db $layout_dir/final.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]

# Time the extracted wires of the final layout
set spef build/$level/final/$level.spef
if {![file exists $spef]} {
  puts "FAIL corner slack: $spef is missing"
  exit 1
}
read_spef $spef

# Report setup and hold of the whole level and of each clock
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts [format "corner slack: %s at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $level $corner $setup $setup_total $hold $hold_total]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late [find_timing_paths -path_group $name -path_delay max -sort_by_slack -group_path_count 1]
  set early [find_timing_paths -path_group $name -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $late] > 0 && [llength $early] > 0} {
    puts [format "corner slack: %s at %s, clock %s, setup %.1f ps, hold %.1f ps" $level $corner $name \
      [get_property [lindex $late 0] slack] [get_property [lindex $early 0] slack]]
  }
}
report_checks -path_delay min -group_path_count 3 -format end -digits 1
