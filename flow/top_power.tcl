# Top power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# The sensor has its own supply and ground, which never join the core grid
add_global_connection -net VDD_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VDD_SNS$} -power
add_global_connection -net VSS_SNS -inst_pattern {^u_sensor$} -pin_pattern {^VSS_SNS$} -ground
global_connect

# Bump sites on a square grid, with a row through the sensor and a column
# on each side of it. M9 pairs run through the columns and M8 pairs through
# the rows, each pair centred on its line with VDD on the west or south side,
# so that every bump's M9 strap meets its own rail's M8 strap under the pad
# (with the M8 pairs between the rows, a bump's current ran 9.5 um along the
# thin M9 before it reached M8).
set strap 1.6
set column_x0 [expr {fmod($sensor_x - $bump_pitch / 2, $bump_pitch)}]
set row_y0 [expr {fmod($sensor_y, $bump_pitch)}]
set m9_offset [expr {fmod($column_x0 - $strap - $core_x0 + $bump_pitch, $bump_pitch)}]
set m8_offset [expr {fmod($row_y0 - $strap - $core_y0 + $bump_pitch, $bump_pitch)}]

# Rails on M1 and M2, a mesh on M5 and M6 where the top has rows, straps on
# M7 over everything, and the M8 and M9 pairs that carry the bumps
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.120 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 8.64 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $strap -pitch $bump_pitch -offset $m8_offset \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $strap -pitch $bump_pitch -offset $m9_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions bring their supply out on M6 under the M7 straps
define_pdn_grid -name partitions -macro -cells {pcm_slice pcm_missbuf} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# The flash queue's supply pins on M4 meet the M5 mesh
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64} -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# Keep the core grid off the sensor body while it is built, since the
# sensor's supply pins lie on M7 and its signal pins on M6, and keep the core
# M8 pair of the sensor's row off the stretch between the sensor's two bump
# sites, where the sensor's own M8 straps run (drawn below, 2.4 um either
# side of the row), with one strap width to spare
set sensor [$block findInst u_sensor]
set body [$sensor getBBox]
set blocked {}
foreach layer {M6 M7 M8} {
  lappend blocked [odb::dbObstruction_create $block [$tech findLayer $layer] \
    [$body xMin] [$body yMin] [$body xMax] [$body yMax]]
}
set row_x0 [expr {round(($sensor_x - $bump_pitch / 2 - 3 * $strap) * $dbu)}]
set row_x1 [expr {round(($sensor_x + $bump_pitch / 2 + 3 * $strap) * $dbu)}]
set row_y0_dbu [expr {round(($sensor_y - 4 * $strap) * $dbu)}]
set row_y1_dbu [expr {round(($sensor_y + 4 * $strap) * $dbu)}]
lappend blocked [odb::dbObstruction_create $block [$tech findLayer M8] \
  $row_x0 $row_y0_dbu $row_x1 $row_y1_dbu]
pdngen
foreach obstruction $blocked {
  odb::dbObstruction_destroy $obstruction
}

# Draw the sensor's straps on M8 from its bump sites, west of it for
# VDD_SNS and east of it for VSS_SNS, with vias down to its M7 pins
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set via [$tech findVia VIA78]
set sensor_sites {}
foreach net_name {VDD_SNS VSS_SNS} side {-1 1} {
  set net [$block findNet $net_name]
  $net setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set site_x [expr {$sensor_x + $side * $bump_pitch / 2}]
  set strap_y [expr {$sensor_y + $side * 1.5 * $strap}]
  set y0 [dbu [expr {$strap_y - $strap / 2}]]
  set y1 [dbu [expr {$strap_y + $strap / 2}]]
  set pin_box [[lindex [[[$sensor findITerm $net_name] getMTerm] getMPins] 0] getGeometry]
  set pin_box [lindex $pin_box 0]
  set pin_x0 [expr {[$body xMin] + [$pin_box xMin]}]
  set pin_x1 [expr {[$body xMin] + [$pin_box xMax]}]
  set x0 [expr {min([dbu [expr {$site_x - $strap}]], $pin_x0)}]
  set x1 [expr {max([dbu [expr {$site_x + $strap}]], $pin_x1)}]
  odb::dbSBox_create $wire [$tech findLayer M8] $x0 $y0 $x1 $y1 STRIPE
  for {set x [expr {$pin_x0 + [dbu 0.1]}]} {$x < $pin_x1 - [dbu 0.05]} {incr x [dbu 0.2]} {
    for {set y [expr {$y0 + [dbu 0.1]}]} {$y < $y1 - [dbu 0.05]} {incr y [dbu 0.2]} {
      odb::dbSBox_create $wire $via $x $y STRIPE
    }
  }
  lappend sensor_sites $net_name $site_x $strap_y
}

# The sensor's supply must not touch the core grid anywhere
proc shapes_of {net_name} {
  set shapes {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set sensor_shapes [concat [shapes_of VDD_SNS] [shapes_of VSS_SNS]]
foreach pin [[$sensor getMaster] getMTerms] {
  if {[$pin getSigType] ni {POWER GROUND}} { continue }
  foreach mpin [$pin getMPins] {
    foreach box [$mpin getGeometry] {
      lappend sensor_shapes [list [[$box getTechLayer] getName] [expr {[$body xMin] + [$box xMin]}] \
        [expr {[$body yMin] + [$box yMin]}] [expr {[$body xMin] + [$box xMax]}] [expr {[$body yMin] + [$box yMax]}]]
    }
  }
}
set touching 0
foreach core_shape [concat [shapes_of VDD] [shapes_of VSS]] {
  lassign $core_shape layer x0 y0 x1 y1
  foreach sensor_shape $sensor_shapes {
    lassign $sensor_shape sensor_layer sx0 sy0 sx1 sy1
    if {$layer eq $sensor_layer && $x0 <= $sx1 && $sx0 <= $x1 && $y0 <= $sy1 && $sy0 <= $y1} {
      incr touching
    }
  }
}
if {$touching > 0} {
  puts "FAIL power: $touching core grid shapes touch the sensor's supply"
  exit 1
}
puts "power: the sensor's supply stays apart from the core grid"

# Write the bump sites as feed points for the drop analysis
set bump_pad 16.0
set die [$block getDieArea]
set columns [expr {int([$die dx] / double($dbu) / $bump_pitch) + 1}]
set rows [expr {int([$die dy] / double($dbu) / $bump_pitch) + 1}]
set sources [dict create VDD {} VSS {}]
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$column_x0 + $i * $bump_pitch}]
  if {$x < $core_x0 + $strap || $x > [$die dx] / double($dbu) - $core_x0 - $strap} { continue }
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$row_y0 + $j * $bump_pitch}]
    if {$y < $core_y0 || $y > [$die dy] / double($dbu) - $core_y0} { continue }
    if {abs($y - $sensor_y) < 1e-3 && abs(abs($x - $sensor_x) - $bump_pitch / 2) < 1e-3} { continue }

    # Pull the edge rows in along their straps, so that every pad lies
    # inside the outline (the M8 pair of the row still runs under the pad)
    set y [expr {min(max($y, $bump_pad / 2), [$die dy] / double($dbu) - $bump_pad / 2)}]
    if {($i + $j) % 2 == 0} {
      dict lappend sources VDD [format {["M9", %.3f, %.3f]} [expr {$x - $strap}] $y]
    } else {
      dict lappend sources VSS [format {["M9", %.3f, %.3f]} [expr {$x + $strap}] $y]
    }
  }
}
foreach {net_name x y} $sensor_sites {
  dict set sources $net_name [list [format {["M8", %.3f, %.3f]} $x $y]]
}
set file [open $layout_dir/bumps.toml w]
puts $file "# Bump sites of the top as supply feed points, generated by flow/top_power.tcl"
puts $file {[power]}
dict for {net_name points} $sources {
  puts $file "sources.$net_name = \[[join $points {, }]\]"
}
close $file
puts "power: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bump sites, one each for VDD_SNS and VSS_SNS"

# Hold the sign-off configuration's copy of the bump sites to this grid
set file [open $layout_dir/bumps.toml]
set written [read $file]
close $file
set committed_bumps signoff/pcm_top.bumps.toml
set committed {}
if {[file exists $committed_bumps]} {
  set file [open $committed_bumps]
  set committed [read $file]
  close $file
}
if {$committed ne $written} {
  puts "FAIL power: $committed_bumps differs from the bump sites of this grid, copy $layout_dir/bumps.toml there"
  exit 1
}
puts "power: $committed_bumps holds these bump sites"
