# Detailed placement

source flow/settings.tcl
source flow/load.tcl
read_db $layout_dir/global_place.odb
source flow/constraints.tcl

# Repair slews, loads and fanouts, then setup, then legalize
estimate_parasitics -placement
repair_design
repair_timing -setup
foreach tie_port {TIELOx1_ASAP7_75t_R/L TIEHIx1_ASAP7_75t_R/H} {
  repair_tie_fanout -separation 1.0 */$tie_port
}
detailed_placement
optimize_mirroring

# Stop on an illegal cell or an unconnected supply
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  exit 1
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    puts "FAIL power: $net does not reach every cell"
    exit 1
  }
}
puts "placement: legal, and both supplies reach every cell"

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout cap slew}
report_design_area

# Report the worst setup slack of each clock on its own line
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if {[llength $paths] > 0} {
    puts [format "placement: worst setup slack of %s %.1f ps" $name [get_property [lindex $paths 0] slack]]
  }
}

# Count placed cells by threshold voltage, taps and fill apart
set counts [dict create R 0 L 0 SL 0]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
  incr placed
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  }
}
puts [format "placement: %d cells, %.1f%% RVT, %.1f%% LVT, %.1f%% SLVT" $placed \
  [expr {100.0 * [dict get $counts R] / $placed}] [expr {100.0 * [dict get $counts L] / $placed}] \
  [expr {100.0 * [dict get $counts SL] / $placed}]]

write_db $layout_dir/detail_place.odb
write_def $layout_dir/detail_place.def
write_verilog $layout_dir/detail_place.v
