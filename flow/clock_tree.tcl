# Clock tree

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
read_db $layout_dir/detail_place.odb
source flow/constraints.tcl
source flow/hold.tcl

set block [ord::get_db_block]

# Estimate clock wires on M5, where the tree is routed, rather than with
# the platform's mean of all layers
set_wire_rc -clock -layer M5

# Put a buffer between each data port and the logic it meets, so that no
# gate's or register's pin is the port itself
set port_buffers {}
foreach port [get_ports] {
  set name [get_name $port]
  if {$name in $unbuffered_ports} { continue }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} { continue }
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  set direct 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == $direction"] {
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      set direct 1
    }
  }
  if {$direct} {
    lappend port_buffers [insert_buffer -net [get_name $net] -buffer_cell $port_buffer \
      -buffer_name port_buffer -net_name port_buffer]
  }
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
puts "clock tree: [llength $port_buffers] ports buffered"

# Move each memory's clock gate beside the memory's clock pin, and give it
# a stronger gate. The placer puts the gate near its enable logic, and the
# weak gate then drives tens of microns of clock wire (430 ps into the
# PLRU file at SS).
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $memory_gate_cell]
set memory_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} { continue }
  foreach pin_name {clk rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set net [$iterm getNet]
    lappend memory_clock_pins $iterm $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match {ICG*} [[[$driver getInst] getMaster] getName]]} { continue }
    set gate [$driver getInst]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set clearance [expr {round(($macro_halo + 1.0) * $dbu)}]
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set x [expr {[$macro_box xMin] - $clearance - [[$gate getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $clearance}]
    }
    $gate swapMaster $gate_master
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}
detailed_placement

# Take the memories' clock pins off their gated nets while the tree is
# built. The tree builder would put them on a macro tree of their own,
# clocked well before the registers, and pay for that in hold buffers.
foreach {iterm net} $memory_clock_pins {
  $iterm disconnect
}
puts "clock tree: [expr {[llength $memory_clock_pins] / 2}] memory clock pins held off the tree"

# Build every clock's tree. The top's partitions are sinks whose clock
# tree delay comes from their timing views, so the trunk is balanced
# against each partition's own insertion delay.
set cts_options {}
if {[info exists ::env(CTS_ARGS)]} { set cts_options $::env(CTS_ARGS) }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$cts_options

# Hang the memories' clock pins back on their clock gates, which are
# leaves of the register tree
foreach {iterm net} $memory_clock_pins {
  $iterm connect $net
}

# Give a clock a buffer where the tree builder left its few registers on
# a bare net, such as the sensor clock behind its mux, since sign-off asks
# for a built tree
set tree_cells {BUF* INV* ICG*}
foreach clock [all_clocks] {
  set bare {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_name $net] in $bare} { continue }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set tree_cell 0
    if {$driver ne ""} {
      set master [get_property [get_cells -of_objects $driver] ref_name]
      foreach pattern $tree_cells {
        if {[string match $pattern $master]} { set tree_cell 1 }
      }
    }
    if {!$tree_cell} {
      lappend bare [get_name $net]
    }
  }
  foreach net $bare {
    set name [get_name $clock]
    insert_buffer -net $net -buffer_cell $clock_root_buffer \
      -buffer_name clock_root_$name -net_name clock_root_$name
    puts "clock tree: $net of $name had no tree, a $clock_root_buffer now drives its registers"
  }
}

# Time the ports against the built tree
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -digits 1
report_clock_latency -digits 1

# Give each scan input on the way from a register to a generated clock's
# source a buffer of its own. Hold repair leaves the nets of a clock's
# source alone, so a chain link taken there cannot be padded, and the
# repair then spends thousands of buffers elsewhere (the clock divider's
# register at the top).
set split_inputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "output"} { continue }
    set inputs [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]
    foreach pin [get_fanin -to $inputs -flat] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} { continue }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[get_property $load lib_pin_name] eq "SI" && $name ni $split_inputs} {
          lappend split_inputs $name
        }
      }
    }
  }
}
foreach name $split_inputs {
  insert_buffer -load_pins $name -buffer_cell $scan_buffer \
    -buffer_name clock_source_split -net_name clock_source_split
}
puts "clock tree: [llength $split_inputs] scan inputs split from a clock's source net"

# Delay each partition's clock pin until its registers' mean clock arrival
# meets the mean of the top's registers. The tree builder balances a
# partition by its latest register, the view's max_clock_tree_path, which
# left the slices' registers about 100 ps ahead of the top's, while the
# port budgets of both levels count from their own mean arrival.
if {[info exists block_levels]} {
  foreach block $block_levels {
    source build/$block/final/${block}_insertion.tcl
  }
  set top_arrivals {}
  set block_pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $block_levels} {
      lappend block_pins $pin $master
    } else {
      lappend top_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set balance_cells {}
  foreach {pin master} $block_pins {
    set name [get_full_name $pin]
    set target [expr {$top_mean - $block_insertion($master)}]
    set start [get_property [get_pins $name] arrival_max_rise]
    for {set count 0} {$count < $clock_balance_limit} {incr count} {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival >= $target - $clock_balance_step / 2.0} { break }
      lappend balance_cells [insert_buffer -load_pins $name -buffer_cell $clock_balance_cell \
        -buffer_name clock_balance -net_name clock_balance]
      estimate_parasitics -placement
    }
    puts [format "clock tree: %s at %.1f ps, now %.1f ps behind %d cells, for registers at %.1f ps against the top's %.1f ps" \
      $name $start [get_property [get_pins $name] arrival_max_rise] $count \
      [expr {[get_property [get_pins $name] arrival_max_rise] + $block_insertion($master)}] $top_mean]
  }
  if {[llength $balance_cells] > 0} {
    set_dont_touch $balance_cells
  }
}

# Delay the sensor's enable, which needs 0.5 ns of hold, with a chain of
# delay cells ahead of hold repair, which would string many buffers there.
# The cells are kept from later repairs, which would size them down.
if {[info exists sensor_enable_pin]} {
  set enable_pin [get_pins $sensor_enable_pin]
  unset_dont_use $sensor_delay_cell
  set delay_cells {}
  for {set count 0} {$count < $sensor_delay_limit} {incr count} {
    set path [lindex [find_timing_paths -to $enable_pin -path_delay min] 0]
    set slack [get_property $path slack]
    if {$slack >= $hold_margin} { break }
    set cell [insert_buffer -load_pins $enable_pin -buffer_cell $sensor_delay_cell \
      -buffer_name sensor_enable_delay -net_name sensor_enable_delay]
    lappend delay_cells $cell
    estimate_parasitics -placement
  }
  set path [lindex [find_timing_paths -to $enable_pin -path_delay min] 0]
  puts [format "clock tree: sensor enable hold slack %.1f ps behind %d delay cells" \
    [get_property $path slack] [llength $delay_cells]]
  if {[llength $delay_cells] > 0} {
    set_dont_touch $delay_cells
  }
  set_dont_use $sensor_delay_cell
}

# Repair slews, then setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  exit 1
}

# Report timing at both corners
estimate_parasitics -placement
source flow/report_timing.tcl
report_stage_timing clock_tree

write_db $layout_dir/clock_tree.odb
write_def $layout_dir/clock_tree.def
