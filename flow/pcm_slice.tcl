# Tag slice settings

# Floorplan
set utilization 0.53
set die_height $slice_height
set core_margin 1.08
set max_layer M6
set supply_pin_layer M6
set pin_edge north
set pin_layers {M5}

# Tag SRAMs and PLRU file
set macro_halo 2.0
set pin_channel 10.8
set macro_orientations {fakeram_256x64 {MY R0} fakeregfile_64x64 {MY}}

# The tag SRAMs stand in one row of three pairs, each pair around its pin
# channel
set macro_row [list fakeram_256x64 $pin_channel fakeram_256x64 0.0 fakeram_256x64 $pin_channel \
  fakeram_256x64 0.0 fakeram_256x64 $pin_channel fakeram_256x64 0.0]

# Scan
set scan_domains [list clk [package_value SLICE_SCAN_CHAINS]]

# Placement
set placement_density 0.62
