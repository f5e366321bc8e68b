# Page-cache manager top, scan shift

# Budgets (ps, fF)
set shift_period 10000
set port_delay 3000
set port_load 10

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# Hold scan_mode and scan_en high, their values while shifting. The clock mux
# then gives the clk_sensor registers clk in place of the divided clock.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load $port_load [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_hclk [at_mean_arrival hclk]

# Ports on hclk: AHB-Lite
set ahb_inputs [get_ports {haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hsel hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_input_delay {*}$on_hclk -max $port_delay $ahb_inputs
set_input_delay {*}$on_hclk -min 0 $ahb_inputs
set_output_delay {*}$on_hclk -max $port_delay $ahb_outputs
set_output_delay {*}$on_hclk -min 0 $ahb_outputs

# Ports on clk: CXL, DRAM, flash, alarm, test and resets. The hclk chain
# (72) shifts on hclk, so its ports are timed there.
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
set clk_inputs [concat [get_ports {cxl_* dram_* flash_* scan_en scan_mode} -filter "direction == input"] \
  [get_ports $clk_scan_in]]
set clk_outputs [concat [get_ports {cxl_* dram_* flash_* ot_alarm} -filter "direction == output"] \
  [get_ports $clk_scan_out]]
set hclk_scan_in [get_ports "scan_in\[$hclk_scan_chain\]"]
set hclk_scan_out [get_ports "scan_out\[$hclk_scan_chain\]"]
set_input_delay {*}$on_hclk -max $port_delay $hclk_scan_in
set_input_delay {*}$on_hclk -min 0 $hclk_scan_in
set_output_delay {*}$on_hclk -max $port_delay $hclk_scan_out
set_output_delay {*}$on_hclk -min 0 $hclk_scan_out
set_input_delay {*}$on_clk -max $port_delay $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set_output_delay {*}$on_clk -max $port_delay $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs
set reset_delay $port_delay
set_input_delay {*}$on_clk -max $reset_delay [get_ports rst_n]
set_input_delay {*}$on_clk -min 0 [get_ports rst_n]
set_input_delay {*}$on_hclk -max $reset_delay [get_ports hresetn]
set_input_delay {*}$on_hclk -min 0 [get_ports hresetn]

# Asynchronous paths
source [file join [file dirname [info script]] pcm_top_crossings.sdc]

# On-chip variation
set typical_only_macros {fakeregfile_64x64 pcm_thermal_sensor}
source [file join [file dirname [info script]] variation.sdc]
