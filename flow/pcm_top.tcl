# Top level settings

set block_levels {pcm_slice pcm_missbuf}

# Floorplan
set core_margin $top_margin
set max_layer M7
set supply_top_layer M9
set partition_channel 4.32
set macro_halo 2.0
set macro_orientations {pcm_slice {MX R0} pcm_missbuf {R0} pcm_thermal_sensor {R0} fakeregfile_64x64 {R0}}

# Pin sides, first match wins
set pin_sides {
  clk west rst_n west cxl_* west
  dram_* east flash_* east
  h* north ot_alarm north scan_* north
}

# Power
set bump_pitch 35.0
set strap_pitch 10.8

# Scan: the partitions' chains come first on the ports
set scan_excluded {u_core_reset.* u_ahb_reset.* u_sensor_reset.*}
set sync_first_stages {*first_stage*}
set scan_port_offset [expr {[package_value SLICES] * [package_value SLICE_SCAN_CHAINS] + [package_value MISSBUF_SCAN_CHAINS]}]
set scan_domains [list clk [package_value TOP_CLK_SCAN_CHAINS] hclk [package_value TOP_HCLK_SCAN_CHAINS] \
  clk_sensor [package_value TOP_SENSOR_SCAN_CHAINS]]
set pin_edge north

# Placement
set placement_density 0.55
