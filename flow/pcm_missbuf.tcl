# Miss buffer settings

# Floorplan
set utilization 0.53
set die_width [expr {floor($missbuf_width / $block_grid_x) * $block_grid_x}]
set core_margin 1.08
set max_layer M6
set supply_pin_layer M6
set pin_edge south
set pin_layers {M5 M3}

# Data, byte-enable and descriptor SRAMs
set macro_halo 2.0
set pin_channel 14.04
set macro_orientations {fakeram_256x128 {MY R0} fakeram_256x64 {MY} fakeram7_256x34 {R0}}

# Scan
set scan_domains [list clk [package_value MISSBUF_SCAN_CHAINS]]

# Placement
set placement_density 0.62
