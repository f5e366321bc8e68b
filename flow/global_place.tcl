# Global placement

source flow/settings.tcl
source flow/load.tcl
read_db $layout_dir/power.odb
source flow/constraints.tcl

# Hold the top's units to their regions
if {[info exists region_units]} {
  source flow/top_regions.tcl
}

# Keep the placer's repairs off scan_en, which gets its own tree
set_dont_touch [get_nets scan_en]
global_placement -density $placement_density -timing_driven
unset_dont_touch [get_nets scan_en]

# Release the units from their regions once they are placed. The
# legalizer treats a region as a fence and would push every later repair
# buffer out of it.
if {[info exists region_units]} {
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
}

source flow/scan_stitch.tcl
estimate_parasitics -placement

# Stop on an unconstrained endpoint, a missing port delay or an unclocked register
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks -loops]} {
  puts "FAIL constraints: check_setup found gaps in the constraints"
  exit 1
}
puts "constraints: every endpoint is constrained"

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $layout_dir/global_place.odb
write_def $layout_dir/global_place.def
