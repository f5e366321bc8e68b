# Top pin placement

set middle [expr {$die_height / 2}]
set slice1 [[$block findInst u_slice1] getBBox]
set missbuf [[$block findInst u_missbuf] getBBox]
set ahb_from [expr {[$slice1 xMax] / double($dbu) + 3.0}]
set ahb_to [expr {[$missbuf xMin] / double($dbu) - 3.0}]

# West edge: completions below the clock and reset at mid-height, requests above
spread_pins [ports_in_order {cxl_cpl_*}] west 3.0 [expr {$middle - 3.0}] {M4 M6}
spread_pins [ports_in_order {clk rst_n}] west [expr {$middle - 1.0}] [expr {$middle + 1.0}] {M4}
spread_pins [ports_in_order {cxl_req_*}] west [expr {$middle + 3.0}] [expr {$die_height - 3.0}] {M4 M6}

# East edge: flash ports at the south end beside the flash queue, then DRAM
# read data and DRAM commands
spread_pins [ports_in_order {flash_* dram_rd_* dram_cmd_*}] east 3.0 [expr {$die_height - 3.0}] {M4 M6}

# North edge: AHB ports with hclk and hresetn over the region between slice 1
# and the miss buffer, test ports over the north row of slices
spread_pins [ports_in_order {hclk hresetn h* ot_alarm}] north $ahb_from $ahb_to {M5 M7}
spread_pins [ports_in_order {scan_en scan_mode scan_in* scan_out*}] north [expr {$west_strip + 5.0}] \
  [expr {$ahb_from - 10.0}] {M5 M7}
