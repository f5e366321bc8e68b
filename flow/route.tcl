# Global and detailed routing

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
read_db $layout_dir/clock_tree.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/report_timing.tcl
source flow/hold.tcl

# Route globally. The router stops with an error on overflow.
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair setup and hold on the global routes. The top skips the slew and
# load repair, which there buffers every net that crosses a partition
# against its neighbours' coupling (27,525 buffers on 24,505 nets), a limit
# that sign-off does not set. The tree stage has repaired slews and loads.
global_route -start_incremental
if {![info exists block_levels]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing global_route_repaired
write_db $layout_dir/global_route.odb

# Route in detail only close to timing, since the router cannot mend a
# far miss
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
if {$setup < $route_setup_floor} {
  puts [format "FAIL route: setup WNS %.1f ps at global route, below %.1f ps" $setup $route_setup_floor]
  exit 1
}
detailed_route -verbose 1

# Repair hold on the extracted wires, which read hold up to 8 ps worse
# than the global routes did, then route the changed nets again
set spef $layout_dir/route.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_stage_timing detail_route
global_route -start_incremental
repair_hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
set drc_report $layout_dir/route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_stage_timing detail_route_repaired

# Count what the router left
if {![file exists $drc_report]} {
  puts "FAIL route: the router wrote no report of violations"
  exit 1
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route: $violations router violations"
set antennas [check_antennas -report_file $layout_dir/antenna.rpt]
puts "route: $antennas antenna violations"

# Fill every gap in the rows and join the fillers to the grid
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  exit 1
}

write_db $layout_dir/route.odb
write_def $layout_dir/route.def
