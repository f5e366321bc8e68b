# Read the constraints and wire values

# Stop on any warning from the constraints, because a constraint that
# matches nothing only warns
tee -variable sdc_messages [list read_sdc $sdc_file]
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_messages \n] {WARNING|ERROR|Warning|Error}]

# Leave out two notes that the port budgets print when they time the built
# tree: the fast library's on the XOR cells' arcs, and the partition
# models' on scan_en, which the case analysis holds
set sdc_warnings [lsearch -all -inline -not -regexp $sdc_warnings {STA-1122|STA-3793}]
if {[llength $sdc_warnings] > 0} {
  puts "FAIL constraints: [llength $sdc_warnings] warnings in $sdc_file"
  puts [join $sdc_warnings \n]
  exit 1
}
puts "constraints: $sdc_file read without warnings"

# Leave scan_en free, so that the shift paths from each scan flop to the
# next get timed and repaired for hold
unset_case_analysis [get_ports scan_en]

# Time scan_en as in scan shift, the only mode in which it changes: its
# budget outside in that mode, and the shift period to every clock that it
# reaches. Sign-off holds it at 0 in the functional mode, so the 1 ns clock
# must not buy its tree buffers.
set_input_delay -clock clk -max $scan_enable_delay [get_ports scan_en]
set_max_delay -from [get_ports scan_en] $shift_period
group_path -name scan_enable -from [get_ports scan_en]

source $platform_dir/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules, which the
# platform leaves out, before any drop analysis reads the bump straps
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $dont_use_cells

# Limit the routing layers once the tracks exist
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
  set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
}
