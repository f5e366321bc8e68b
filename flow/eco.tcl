# Repairs on the routed layout, then the final layout

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
read_db $layout_dir/route.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/report_timing.tcl
source flow/hold.tcl

# Time the routed wires
read_spef $layout_dir/route.spef
report_stage_timing eco_start

# Open the rows and the routes for the edits
remove_fillers
global_route -start_incremental

# Give each endpoint that misses hold a buffer of its own where its net has
# other loads. Hold repair leaves the clock divider's output net alone,
# because it also feeds the sensor clock, so the scan link that the chain
# takes from that register could not be padded there.
set eco_split_buffer BUFx2_ASAP7_75t_R
set split 0
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { continue }
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} { continue }
  insert_buffer -load_pins [get_full_name $pin] -buffer_cell $eco_split_buffer \
    -buffer_name hold_split -net_name hold_split
  incr split
}
puts "eco: $split hold endpoints split from shared nets"

# Drive the far loads of scan_mode through a chain of repeaters. Slew
# repair skips the net of a port under case analysis, and the repair that
# would take it also buffers every net over the partitions against
# coupling. The net runs from the port buffer in the north-west corner down
# the west strip, along the spine and north again to the sensor clock mux,
# about 620 um, since the partitions leave the top only M7 north-south
# over them. The repeaters stand on that path.
set repeater_cell BUFx4_ASAP7_75t_R
set repeater_spacing 110.0
set far_load_distance 60.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc location_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set port_load [get_pins -of_objects [get_nets -of_objects [get_ports scan_mode]] -filter "direction == input"]
set port_buffer_cell [get_cells -of_objects $port_load]
set driver_pin [get_pins -of_objects $port_buffer_cell -filter "direction == output"]
lassign [location_of $driver_pin] start_x start_y
set far_loads {}
set sum_x 0.0
set sum_y 0.0
foreach pin [get_pins -of_objects [get_nets -of_objects $driver_pin] -filter "direction == input"] {
  lassign [location_of $pin] x y
  if {hypot($x - $start_x, $y - $start_y) > $far_load_distance} {
    lappend far_loads [get_full_name $pin]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set repeaters 0
if {[llength $far_loads] > 0} {
  set target_x [expr {$sum_x / [llength $far_loads]}]
  set target_y [expr {$sum_y / [llength $far_loads]}]
  set spine_y [expr {$top_height / 2.0}]
  set west_x [expr {$top_margin + $west_strip / 2.0}]
  set path [list $target_x $target_y $target_x $spine_y $west_x $spine_y $west_x $start_y $start_x $start_y]

  # Walk the path back from the loads and put a repeater every spacing
  set loads $far_loads
  set walked 0.0
  set next 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    while {$next < $walked + $length} {
      set share [expr {$length > 0 ? ($next - $walked) / $length : 0.0}]
      set location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
      set repeater [insert_buffer -load_pins $loads -buffer_cell $repeater_cell -location $location \
        -buffer_name scan_mode_repeater -net_name scan_mode_repeater]
      set loads [list [get_full_name $repeater]/A]
      incr repeaters
      set next [expr {$next + $repeater_spacing}]
    }
    set walked [expr {$walked + $length}]
  }
}
puts "eco: [llength $far_loads] far loads of scan_mode behind $repeaters repeaters"

# Split the long wires that break the slew limit. The spine's crowded
# layers leave some 100 um nets with 0.36 ns at their far pin, and slew
# repair is skipped here for the reason above. Each such net gets a
# repeater halfway to its farthest failing pin, which then drives the far
# half of its loads. Nets are chosen against a limit 30 ps under the
# library's 320 ps, since the extraction at sign-off differs from this one.
set slew_target 290
set_max_transition $slew_target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set_max_transition 320 [current_design]
proc pin_location {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set slew_nets {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} { continue }
  set net [get_full_name [get_nets -of_objects [get_pins $name]]]
  dict lappend slew_nets $net $name
}
set slew_repeaters 0
dict for {net names} $slew_nets {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "eco: slew on $net left alone, its driver is not a cell pin"
    continue
  }
  lassign [pin_location [get_full_name $driver]] driver_x driver_y
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]

  # Find the farthest failing load, or the farthest load where the driver fails
  set reach 0.0
  foreach load $loads {
    set name [get_full_name $load]
    if {$name ni $names && [get_full_name $driver] ni $names} { continue }
    lassign [pin_location $name] x y
    if {hypot($x - $driver_x, $y - $driver_y) > $reach} {
      set reach [expr {hypot($x - $driver_x, $y - $driver_y)}]
      set far_x $x
      set far_y $y
    }
  }
  if {$reach == 0.0} { continue }
  set far_loads {}
  foreach load $loads {
    lassign [pin_location [get_full_name $load]] x y
    if {hypot($x - $driver_x, $y - $driver_y) >= $reach / 2.0} {
      lappend far_loads [get_full_name $load]
    }
  }
  set location [list [expr {($driver_x + $far_x) / 2.0}] [expr {($driver_y + $far_y) / 2.0}]]
  insert_buffer -load_pins $far_loads -buffer_cell $repeater_cell -location $location \
    -buffer_name slew_repeater -net_name slew_repeater
  incr slew_repeaters
}
puts "eco: [dict size $slew_nets] nets over $slew_target ps of slew, $slew_repeaters repeaters placed"

# Mend only the endpoints that miss hold, aiming them past the margin. The
# route stage has padded the rest, and a repair to the margin itself spent
# 3,482 buffers on endpoints a hundredth of a picosecond short of it.
repair_hold -hold_margin 0 -hold_beyond $hold_margin
detailed_placement
global_route -end_incremental

# Route the changed nets
set drc_report $layout_dir/eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Count what the router left
if {![file exists $drc_report]} {
  puts "FAIL eco: the router wrote no report of violations"
  exit 1
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco: $violations router violations"
set antennas [check_antennas -report_file $layout_dir/eco_antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows again and join the fillers to the grid
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  exit 1
}

# Write the final views, extract the routed wires and time both corners
set final_dir build/$level/final
file mkdir $final_dir
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
report_stage_timing final

write_db $layout_dir/final.odb
