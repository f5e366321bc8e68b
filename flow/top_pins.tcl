# Top pin placement

set middle [expr {$die_height / 2}]
set slice1 [[$block findInst u_slice1] getBBox]
set missbuf [[$block findInst u_missbuf] getBBox]
set ahb_from [expr {[$slice1 xMax] / double($dbu) + 3.0}]
set ahb_to [expr {[$missbuf xMin] / double($dbu) - 3.0}]

# Return the ports of an interface with its handshake, address and tag in
# the middle of its data, so that the control logic sits at the centre of
# the group
proc interface_pins {control_patterns data_patterns} {
  set control [ports_in_order $control_patterns]
  set data [ports_in_order $data_patterns]
  set half [expr {[llength $data] / 2}]
  return [concat [lrange $data 0 [expr {$half - 1}]] $control [lrange $data $half end]]
}

# West edge: the CXL ports in a band around the spine, where the west strip
# holds their registers, completions below the clock and reset and requests
# above
set west_from [expr {$middle - $west_pin_band / 2}]
set west_to [expr {$middle + $west_pin_band / 2}]
spread_pins [interface_pins {cxl_cpl_valid cxl_cpl_ready cxl_cpl_write cxl_cpl_status cxl_cpl_tag*} \
  {cxl_cpl_data*}] west $west_from [expr {$middle - 2.0}] {M4 M6}
spread_pins [ports_in_order {clk rst_n}] west [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M4}
spread_pins [interface_pins {cxl_req_valid cxl_req_ready cxl_req_write cxl_req_addr* cxl_req_tag*} \
  {cxl_req_be* cxl_req_data*}] west [expr {$middle + 2.0}] $west_to {M4 M6}

# East edge, from the south: flash ports beside the flash queue, DRAM read
# data, then DRAM commands level with the spine. The command handshake,
# address and tag come first, nearest the arbiter in the south-east.
set flash_to 33.0
set command_from [expr {$middle - $spine_height / 2 - 10.0}]
set command_to [expr {$middle + $spine_height / 2 + 20.0}]
spread_pins [ports_in_order {flash_cpl_* flash_cmd_*}] east 3.0 $flash_to {M4 M6}
spread_pins [interface_pins {dram_rd_valid dram_rd_ready dram_rd_tag*} {dram_rd_data*}] east \
  [expr {$flash_to + 3.0}] [expr {$command_from - 3.0}] {M4 M6}
spread_pins [ports_in_order {dram_cmd_valid dram_cmd_ready dram_cmd_write dram_cmd_addr* dram_cmd_tag* \
  dram_cmd_be* dram_cmd_data*}] east $command_from $command_to {M4 M6}

# North edge: AHB ports with hclk and hresetn over the region between slice 1
# and the miss buffer, test ports over the north row of slices
spread_pins [ports_in_order {hclk hresetn h* ot_alarm}] north $ahb_from $ahb_to {M5 M7}
spread_pins [ports_in_order {scan_en scan_mode scan_in* scan_out*}] north [expr {$west_strip + 5.0}] \
  [expr {$ahb_from - 10.0}] {M5 M7}
