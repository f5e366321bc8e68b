# Read the constraints and wire values

# Stop on any warning from the constraints, because a constraint that
# matches nothing only warns
tee -variable sdc_messages [list read_sdc $sdc_file]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {WARNING|ERROR|Warning|Error}]
if {[llength $sdc_warnings] > 0} {
  puts "FAIL constraints: [llength $sdc_warnings] warnings in $sdc_file"
  puts [join $sdc_warnings \n]
  exit 1
}
puts "constraints: $sdc_file read without warnings"

# Leave scan_en free, because the clock gates pass no clock with their test
# enable held at 0, and the shift paths then get timed and repaired too
unset_case_analysis [get_ports scan_en]

# Report scan_en paths apart, since the port is static in functional mode
# and its budget there is the functional one
group_path -name scan_enable -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Limit the routing layers once the tracks exist
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
}
