# Floorplan and scan target check

# Read the level, the stage and its DEF from the environment
set level $::env(LEVEL)
set placed_def $::env(CHECK_DEF)
set start_def $::env(START_DEF)
set stage $::env(CHECK_STAGE)
source flow/settings.tcl
source flow/scan_cells.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

# Targets of the specification
set target_utilization 0.53
set utilization_tolerance 0.005
set sensor_ring 10.0
set chain_limit 800
set chain_balance 0.10
set plain_channel 12.0
set limits_file signoff/$level.limits.toml
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp -line {^top_layer = "(M[0-9])"} $limits -> target_top_layer]} {
  puts "FAIL $limits_file names no top_layer"
  exit 1
}

# Read the views and the design
read_lef $tech_lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $kit_macros {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $sensor_lef
if {[info exists block_levels]} {
  foreach block $block_levels {
    read_lef build/$block/final/$block.lef
  }
}
set def_file [expr {$stage eq "start" ? $start_def : $placed_def}]
read_def $def_file
puts "check: $level, $stage, $def_file"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc layer_number {name} {
  return [string range $name 1 end]
}

# Flow settings against the targets
if {$max_layer ne $target_top_layer} {
  fail "settings: routing ends on $max_layer, the specification's top layer is $target_top_layer"
} else {
  pass "settings: signal routing M1 to $max_layer"
}
if {[info exists utilization] && abs($utilization - $target_utilization) > 1e-6} {
  fail "settings: utilization $utilization, target $target_utilization"
}
if {$scan_chain_limit > $chain_limit || $scan_balance > $chain_balance} {
  fail "settings: scan chains of $scan_chain_limit flops within [expr {100 * $scan_balance}]%"
}

# Utilization at the start of placement: cells, taps and macros over the core
if {$stage eq "start"} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {$cell_area / $core_area}]
  if {[info exists utilization]} {
    if {abs($measured - $target_utilization) > $utilization_tolerance} {
      fail [format "utilization %.1f%%, target %.1f%%" [expr {100 * $measured}] [expr {100 * $target_utilization}]]
    } else {
      pass [format "utilization %.1f%% at the start of placement" [expr {100 * $measured}]]
    }
  } else {
    puts [format "note: utilization %.1f%% at the start of placement" [expr {100 * $measured}]]
  }
}

# Pin sides and layers
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set pin_errors 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[info exists supply_pin_layer] && [[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "pins: supply pin $name on [[$box getTechLayer] getName], not $supply_pin_layer"
          incr pin_errors
        }
      }
    }
    continue
  }
  incr pin_count
  set expected $pin_edge
  if {[info exists pin_sides]} {
    set expected {}
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} { set expected $side; break }
    }
  }
  set side [pin_side $bterm]
  if {$side ne $expected} {
    fail "pins: $name on the $side side, planned $expected"
    incr pin_errors
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $max_layer]} {
        fail "pins: $name on [[$box getTechLayer] getName], above $max_layer"
        incr pin_errors
      }
    }
  }
}
if {$pin_errors == 0} {
  pass "pins: $pin_count signal pins on their planned sides and layers"
}

# Supply wires stay on the level's layers
set wire_errors 0
set supply_top [expr {[info exists supply_top_layer] ? $supply_top_layer : $max_layer}]
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[layer_number [$layer getName]] > [layer_number $supply_top]} {
        incr wire_errors
      }
    }
  }
}
if {$wire_errors > 0} {
  fail "layers: $wire_errors supply shapes above $supply_top"
} else {
  pass "layers: supply wires on $supply_top and below"
}

# Macro orientations and positions
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_errors 0
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_orientations $master] &&
      [$inst getOrient] ni [dict get $macro_orientations $master]} {
    fail "macros: [$inst getName] stands in [$inst getOrient], planned [dict get $macro_orientations $master]"
    incr macro_errors
  }
}
switch $level {
  pcm_slice {
    # Tag SRAMs in mirrored pairs with their pins facing the pair's channel
    set tags {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend tags $inst }
    }
    set tags [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $tags]
    set orders [lmap inst $tags {$inst getOrient}]
    if {$orders ne {MY R0 MY R0 MY R0}} {
      fail "macros: tag SRAMs stand as $orders from west to east, planned three MY R0 pairs"
      incr macro_errors
    }
    foreach inst $tags {
      if {[[$inst getBBox] yMin] - [$core yMin] > [expr {$dbu * $row_height}]} {
        fail "macros: [$inst getName] is not on the south edge of the core"
        incr macro_errors
      }
    }
  }
  pcm_missbuf {
    set rams [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $macros]
    set orders [lmap inst $rams {$inst getOrient}]
    if {$orders ne {MY R0 MY R0 MY R0}} {
      fail "macros: SRAMs stand as $orders from west to east, planned three MY R0 pairs"
      incr macro_errors
    }
    foreach inst $rams {
      if {[$core yMax] - [[$inst getBBox] yMax] > [expr {$dbu * $row_height}]} {
        fail "macros: [$inst getName] is not on the north edge of the core"
        incr macro_errors
      }
    }
  }
  pcm_top {
    foreach {name orientation} {u_slice0 MX u_slice1 MX u_slice2 R0 u_slice3 R0 u_missbuf R0 u_sensor R0} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "macros: $name is missing"
        incr macro_errors
      } elseif {[$inst getOrient] ne $orientation} {
        fail "macros: $name stands in [$inst getOrient], planned $orientation"
        incr macro_errors
      }
    }
    set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach name {u_slice0 u_slice1 u_missbuf} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ([[$inst getBBox] yMax] < [$core yMax] - $dbu || [[$inst getBBox] yMin] < $mid_y - 20 * $dbu)} {
        fail "macros: $name does not stand in the north row"
        incr macro_errors
      }
    }
    foreach name {u_slice2 u_slice3} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ([[$inst getBBox] yMin] > [$core yMin] + $dbu || [[$inst getBBox] yMax] > $mid_y)} {
        fail "macros: $name does not stand in the south row"
        incr macro_errors
      }
    }
    foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
      set west_inst [$block findInst $west]
      set east_inst [$block findInst $east]
      if {$west_inst eq "NULL" || $east_inst eq "NULL"} { continue }
      set gap [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
      if {$gap > $plain_channel} {
        fail [format "macros: the channel between %s and %s is %.1f um, over %.1f" $west $east $gap $plain_channel]
        incr macro_errors
      }
    }
    set sensor [$block findInst u_sensor]
    if {$sensor ne "NULL"} {
      set box [$sensor getBBox]
      set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set planned_x [um [expr {[$die xMax] - [$die dx] / 3.0}]]
      set planned_y [um $mid_y]
      if {abs($centre_x - $planned_x) > 1.0 || abs($centre_y - $planned_y) > 1.0} {
        fail [format "macros: sensor centre at %.1f %.1f, planned %.1f %.1f" $centre_x $centre_y $planned_x $planned_y]
        incr macro_errors
      }
    }
  }
}
if {$macro_errors == 0} {
  pass "macros: [llength $macros] in their planned places and orientations"
}

# Sensor keep-out: no cell in the ring, a placement blockage over it, and
# no wire below M6 over the body
set sensor [$block findInst u_sensor]
if {$sensor ne "NULL"} {
  set body [$sensor getBBox]
  set ring [expr {round($sensor_ring * $dbu)}]
  set x0 [expr {[$body xMin] - $ring}]
  set y0 [expr {[$body yMin] - $ring}]
  set x1 [expr {[$body xMax] + $ring}]
  set y1 [expr {[$body yMax] + $ring}]
  set keep_out_errors 0
  foreach inst [$block getInsts] {
    if {$inst eq $sensor} { continue }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "keep-out: [$inst getName] lies in the sensor's ring"
      incr keep_out_errors
    }
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-out: no placement blockage covers the sensor and its ring"
    incr keep_out_errors
  }
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$body xMin] && [$box yMin] <= [$body yMin] &&
        [$box xMax] >= [$body xMax] && [$box yMax] >= [$body yMax]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {$layer ni $blocked} {
      fail "keep-out: no routing blockage on $layer over the sensor"
      incr keep_out_errors
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        if {[layer_number [[$box getTechLayer] getName]] >= 6} { continue }
        if {[$box xMin] < [$body xMax] && [$box xMax] > [$body xMin] &&
            [$box yMin] < [$body yMax] && [$box yMax] > [$body yMin]} {
          fail "keep-out: a [$net getName] wire on [[$box getTechLayer] getName] crosses the sensor"
          incr keep_out_errors
        }
      }
    }
  }
  if {$keep_out_errors == 0} {
    pass "keep-out: sensor ring free of cells, blocked for placement, M1 to M5 blocked over the body"
  }
}

# Scan: every flop but the reset synchronizers' is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded} { lappend plain [$inst getName] }
  }
}
if {[llength $plain] > 0} {
  fail "scan: [llength $plain] flops are no scan flops, such as [lindex $plain 0]"
} else {
  pass "scan: [llength $scan_flops] scan flops, every other flop in a reset synchronizer"
}

# Trace a clock pin back to its sources through buffers, inverters, clock
# gates and muxes: ports, or registers that divide a clock
proc clock_roots {iterm} {
  global root_cache
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  if {[info exists root_cache([$net getName])]} { return $root_cache([$net getName]) }
  set roots {}
  foreach bterm [$net getBTerms] {
    lappend roots [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} { continue }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
      lappend roots [$inst getName]
    } elseif {[string match ICG* $master]} {
      lappend roots {*}[clock_roots [$inst findITerm CLK]]
    } else {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {
          lappend roots {*}[clock_roots $input]
        }
      }
    }
  }
  set roots [lsort -unique $roots]
  set root_cache([$net getName]) $roots
  return $roots
}

# Return the scan inputs and scan_out ports that a net reaches, through the
# buffers and inverters that placement may have put in a chain
proc chain_loads {net} {
  set flops {}
  set ports {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lassign [chain_loads [$output getNet]] more_flops more_ports
          lappend flops {*}$more_flops
          lappend ports {*}$more_ports
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend ports [$bterm getName] }
  }
  return [list $flops $ports]
}

# Follow each chain from its scan_in port to its scan_out port
if {$stage eq "placed"} {
  set in_chain {}
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { continue }
    set net [$bterm getNet]
    set members {}
    set ended {}
    while {$net ne "NULL"} {
      lassign [chain_loads $net] next ports
      if {[llength $next] == 0} {
        set ended $ports
        break
      }
      if {[llength $next] > 1} {
        fail "scan: chain $index forks after [llength $members] flops"
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $in_chain [$flop getName]]} {
        fail "scan: [$flop getName] stands in two chains"
        break
      }
      dict set in_chain [$flop getName] $index
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {[llength $members] == 0} { continue }
    if {[llength $ended] != 1 || [lindex $ended 0] ne "scan_out\[$index\]"} {
      fail "scan: chain $index ends on [expr {[llength $ended] == 0 ? {no port} : [join $ended]}], not on scan_out\[$index\]"
      continue
    }
    lappend chains [list $index $members $ended]
  }
  set unchained [expr {[llength $scan_flops] - [dict size $in_chain]}]
  if {$unchained > 0} {
    fail "scan: $unchained scan flops are in no chain"
  }

  # Chains by clock domain: one domain each, within the limit and balanced
  set domains {}
  foreach chain $chains {
    lassign $chain index members ended
    set roots {}
    foreach flop $members {
      lappend roots [clock_roots [$flop findITerm CLK]]
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
      fail "scan: chain $index mixes the clocks of [join $roots {, }]"
      continue
    }
    dict lappend domains [lindex $roots 0] [llength $members]
    if {[llength $members] > $chain_limit} {
      fail "scan: chain $index holds [llength $members] flops, over $chain_limit"
    }

    # The last flop must not take its data from another clock domain
    set last [lindex $members end]
    set data_net [[$last findITerm D] getNet]
    foreach driver [$data_net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} { continue }
      set source [$driver getInst]
      if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$source getMaster] getName]] &&
          [clock_roots [$source findITerm CLK]] ne [lindex $roots 0]} {
        fail "scan: chain $index ends on [$last getName], a synchronizer's first stage"
      }
    }
  }
  dict for {roots lengths} $domains {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest - $shortest > $chain_balance * $longest} {
      fail "scan: chains of $roots range from $shortest to $longest flops, over [expr {100 * $chain_balance}]%"
    } else {
      pass "scan: [llength $lengths] chains of $roots, $shortest to $longest flops"
    }
  }
  set planned 0
  foreach {domain count} $scan_domains { incr planned $count }
  if {[llength $chains] != $planned} {
    fail "scan: [llength $chains] chains, planned $planned"
  }
}

if {$failures > 0} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all targets met"
