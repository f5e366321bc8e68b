# Page-cache manager top, functional mode

# Budgets (ps, fF)
set clk_period 1000
set hclk_period 4000
set sensor_divide 20
set west_delay 400
set dram_delay 450
set flash_delay 550
set ahb_delay 2000
set alarm_delay 500
set scan_delay 250
set west_load 4
set dram_load 6
set other_load 10

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Define the sensor clock on the buffer after the divider register, because a
# generated clock on the register's own output stops the clock tree builder.
# It stays related to clk, so the transfers between the two are timed.
set sensor_clock_pin [get_pins u_clock_divider.u_clock_buffer/Y]
create_generated_clock -name clk_sensor -source [get_ports clk] -divide_by $sensor_divide $sensor_clock_pin

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# Hold scan_mode and scan_en low, their values in functional mode, so that the
# clock mux passes clk_sensor and no shift path is timed at the functional clock
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Cut the clock mux's clk input as well. scan_mode already holds it off, but
# the timer's check for registers on two clocks does not follow that constant.
set_disable_timing -from A1 -to Y [get_cells u_sensor_clock_mux.u_mux]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $west_load [get_ports -filter "direction == output" cxl_*]
set_load $dram_load [get_ports -filter "direction == output" dram_*]
set_load $other_load [get_ports -filter "direction == output" {flash_* h* ot_alarm scan_out*}]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

# West edge, CXL transaction layer
set west_inputs [get_ports -filter "direction == input" cxl_*]
set west_outputs [get_ports -filter "direction == output" cxl_*]
set_input_delay {*}$on_clk -max $west_delay $west_inputs
set_input_delay {*}$on_clk -min 0 $west_inputs
set_output_delay {*}$on_clk -max $west_delay $west_outputs
set_output_delay {*}$on_clk -min 0 $west_outputs

# East edge, DRAM controller
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$on_clk -max $dram_delay $dram_inputs
set_input_delay {*}$on_clk -min 0 $dram_inputs
set_output_delay {*}$on_clk -max $dram_delay $dram_outputs
set_output_delay {*}$on_clk -min 0 $dram_outputs

# East edge, flash back-end
set flash_inputs [get_ports -filter "direction == input" flash_*]
set flash_outputs [get_ports -filter "direction == output" flash_*]
set_input_delay {*}$on_clk -max $flash_delay $flash_inputs
set_input_delay {*}$on_clk -min 0 $flash_inputs
set_output_delay {*}$on_clk -max $flash_delay $flash_outputs
set_output_delay {*}$on_clk -min 0 $flash_outputs

# North edge, AHB-Lite on hclk
set ahb_inputs [get_ports {haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hsel hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$on_hclk -max $ahb_delay $ahb_inputs
set_input_delay {*}$on_hclk -min 0 $ahb_inputs
set_output_delay {*}$on_hclk -max $ahb_delay $ahb_outputs
set_output_delay {*}$on_hclk -min 0 $ahb_outputs

# North edge, over-temperature alarm
set_output_delay {*}$on_clk -max $alarm_delay [get_ports ot_alarm]
set_output_delay {*}$on_clk -min 0 [get_ports ot_alarm]

# Test ports
# Scan data has its 3.0 ns budget only in scan shift. Here it gets a quarter of
# the period outside, which leaves the top's wire to a partition about 320 ps
# (a partition takes scan_in by 600 ps and drives scan_out by 400 ps).
# The hclk chain (72, after the partitions' 38 chains and the top's 34 on clk)
# has its ports timed on hclk, so that its first and last flops see no path
# from or to clk
set hclk_scan_chain 72
set scan_chains 74
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain != $hclk_scan_chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
  }
}
set test_ports [get_ports [concat scan_en scan_mode $clk_scan_in]]
set_input_delay {*}$on_clk -max $scan_delay $test_ports
set_input_delay {*}$on_clk -min 0 $test_ports
set_output_delay {*}$on_clk -max $scan_delay [get_ports $clk_scan_out]
set_output_delay {*}$on_clk -min 0 [get_ports $clk_scan_out]
set hclk_scan_in [get_ports "scan_in\[$hclk_scan_chain\]"]
set hclk_scan_out [get_ports "scan_out\[$hclk_scan_chain\]"]
set_input_delay {*}$on_hclk -max $scan_delay $hclk_scan_in
set_input_delay {*}$on_hclk -min 0 $hclk_scan_in
set_output_delay {*}$on_hclk -max $scan_delay $hclk_scan_out
set_output_delay {*}$on_hclk -min 0 $hclk_scan_out

# Resets
# rst_n and hresetn have no budget in functional mode; their paths are bounded
# in the crossing constraints
set reset_delay 0
set_input_delay {*}$on_clk -max $reset_delay [get_ports rst_n]
set_input_delay {*}$on_clk -min 0 [get_ports rst_n]
set_input_delay {*}$on_hclk -max $reset_delay [get_ports hresetn]
set_input_delay {*}$on_hclk -min 0 [get_ports hresetn]

# Asynchronous paths
source [file join [file dirname [info script]] pcm_top_crossings.sdc]

# On-chip variation
set typical_only_macros {fakeregfile_64x64 pcm_thermal_sensor}
source [file join [file dirname [info script]] variation.sdc]
