# Top macro placement

# Partitions in two rows around the spine: slices 0 and 1 mirrored in the
# north row so that their pins face the spine, slices 2 and 3 upright in
# the south row, and the miss buffer in the north-east corner east of the
# sensor's ring
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
set missbuf [$block findInst u_missbuf]
set sensor [$block findInst u_sensor]
set slice_width [width_of [lindex $slices 0]]
set slice_height [height_of [lindex $slices 0]]

set x_west [snap [expr {$west_strip}] 0 $block_grid_x]
set x_east [snap [expr {$x_west + $slice_width + $partition_channel}] 0 $block_grid_x]
set y_north [snap [expr {$core_ury - $slice_height}] 0 $block_grid_y]
set y_south [snap $core_lly 0 $block_grid_y]
place_row [list [lindex $slices 0] MX 0.0] $x_west $y_north
place_row [list [lindex $slices 1] MX 0.0] $x_east $y_north
place_row [list [lindex $slices 2] R0 0.0] $x_west $y_south
place_row [list [lindex $slices 3] R0 0.0] $x_east $y_south

set x_missbuf [expr {[snap $missbuf_x 0 $block_grid_x] + $block_grid_x}]
set y_missbuf [snap [expr {$core_ury - [height_of $missbuf]}] 0 $block_grid_y]
place_row [list $missbuf R0 0.0] $x_missbuf $y_missbuf

# Sensor centred a third of the die width from the east edge at mid-height
set x_sensor [snap [expr {$sensor_x - [width_of $sensor] / 2}] 0 $site_width]
set y_sensor [snap [expr {$sensor_y - [height_of $sensor] / 2}] 0 $row_height]
place_row [list $sensor R0 0.0] $x_sensor $y_sensor

# Flash command queue at the south end of the east strip, its pins towards
# the logic
set queue [instances_of fakeregfile_64x64 1]
set x_queue [snap [expr {$core_urx - [width_of $queue] - 2 * $macro_halo}] $core_llx $site_width]
place_row [list $queue R0 0.0] $x_queue [snap [expr {$core_lly + 2 * $macro_halo}] $core_lly $row_height]
