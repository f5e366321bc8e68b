# Resets and the AHB crossing

# Every asynchronous path below is held to one clk period, ignoring clock
# latency, and a reset port to its delay outside plus that period. One clk
# period is shorter than the two-flop settling of either synchronizer, so held
# data has settled before the request or acknowledge that guards it is seen on
# the other side.
set crossing_bound 1000
set reset_bound [expr {$reset_delay + $crossing_bound}]

# Core reset
# rst_n is asserted asynchronously and released only through the reset
# synchronizers on clk and clk_sensor, so its paths are bounded, not timed to an edge
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# AHB reset
# hresetn is asserted asynchronously and released only through the reset
# synchronizer on hclk, so its paths are bounded, not timed to an edge
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# AHB reset seen by the core
# The released AHB reset enters clk through the two-flop synchronizer
# u_ahb_reset_core, whose first stage may go metastable by design
set ahb_reset_sync [get_pins u_ahb_reset_core.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $ahb_reset_sync
set_false_path -hold -to $ahb_reset_sync

# AHB request into the core
# The hclk request level enters clk through the two-flop synchronizer u_request_sync
set request_sync [get_pins u_ahb_registers.u_request_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $request_sync
set_false_path -hold -to $request_sync

# Core acknowledge into AHB
# The clk acknowledge level enters hclk through the two-flop synchronizer u_acknowledge_sync
set acknowledge_sync [get_pins u_ahb_registers.u_acknowledge_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $acknowledge_sync
set_false_path -hold -to $acknowledge_sync

# Core status into AHB
# The busy, valid and alarm levels enter hclk bit by bit through u_status_sync,
# and each is read alone, so a skew between the bits is harmless
set status_sync [get_pins u_ahb_registers.u_status_sync.first_stage*/D]
set_max_delay $crossing_bound -ignore_clock_latency -to $status_sync
set_false_path -hold -to $status_sync

# Register values held for the core
# CONTROL, OT_THRESHOLD and the clear flag are loaded on hclk only while no
# request is out, and stay stable until the core has captured them after the
# synchronized request, so they are bounded and have no hold check
set request_data [get_cells {u_ahb_registers.request_control* u_ahb_registers.request_threshold* u_ahb_registers.request_clear*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_data -to [get_clocks clk]
set_false_path -hold -from $request_data -to [get_clocks clk]

# Core values held for AHB
# STALE_COUNT and the sensor readings are loaded on clk together with the
# acknowledge and stay stable until the next request, which follows only after
# hclk has captured them behind the synchronized acknowledge
set answer_data [get_cells u_ahb_registers.answer_*]
set_max_delay $crossing_bound -ignore_clock_latency -from $answer_data -to [get_clocks hclk]
set_false_path -hold -from $answer_data -to [get_clocks hclk]
