# Top placement regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Return the unit whose patterns match a name, or nothing
proc unit_by_name {name units} {
  foreach {unit patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $unit }
    }
  }
  return {}
}

# Registers and gates keep their unit's name, but the logic between them is
# flat. A logic cell joins a unit when all its loads, or all its drivers,
# are in that unit or on the unit's ports, and this is repeated until no
# cell joins, so that the multiplexers in front of a unit's registers come
# along with them.
proc assign_units {units port_units} {
  global unit_of
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set unit [unit_by_name [$inst getName] $units]
    if {$unit ne {}} { set unit_of([$inst getName]) $unit }
  }
  foreach bterm [$block getBTerms] {
    set unit [unit_by_name [$bterm getName] $port_units]
    if {$unit ne {}} { set unit_of(port:[$bterm getName]) $unit }
  }
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [info exists unit_of([$inst getName])]} {
      continue
    }
    lappend logic $inst
  }
  set joined 1
  while {$joined > 0} {
    set joined 0
    foreach inst $logic {
      if {[info exists unit_of([$inst getName])]} { continue }
      foreach side {loads drivers} own {OUTPUT INPUT} far {INPUT OUTPUT} {
        set found {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm getIoType] ne $own || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
          foreach other [$net getITerms] {
            if {[$other getIoType] ne $far} { continue }
            set other_name [[$other getInst] getName]
            lappend found [expr {[info exists unit_of($other_name)] ? $unit_of($other_name) : "none"}]
          }
          foreach bterm [$net getBTerms] {
            set port port:[$bterm getName]
            lappend found [expr {[info exists unit_of($port)] ? $unit_of($port) : "none"}]
          }
        }
        set found [lsort -unique $found]
        if {[llength $found] == 1 && $found ne "none"} {
          set unit_of([$inst getName]) $found
          incr joined
          break
        }
      }
    }
  }
}
assign_units $region_units $region_ports

# Return a box in microns, clipped to the core
proc region_box {region x0 y0 x1 y1} {
  global dbu core
  set x0 [expr {max(round($x0 * $dbu), [$core xMin])}]
  set y0 [expr {max(round($y0 * $dbu), [$core yMin])}]
  set x1 [expr {min(round($x1 * $dbu), [$core xMax])}]
  set y1 [expr {min(round($y1 * $dbu), [$core yMax])}]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
}

# Return an instance's west, south, east and north edges in microns
proc edges_of {name} {
  global dbu
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
# Take the edges of the regions from the partitions and the sensor
set slice0_x0 [lindex [edges_of u_slice0] 0]
set slice1_y0 [lindex [edges_of u_slice1] 1]
lassign [lrange [edges_of u_slice3] 2 3] slice3_x1 slice3_y1
lassign [lrange [edges_of u_sensor] 1 2] sensor_y0 sensor_x1
lassign [lrange [edges_of u_missbuf] 1 2] missbuf_y0 missbuf_x1
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set ring_y0 [expr {$sensor_y0 - $sensor_ring}]
set ring_x1 [expr {$sensor_x1 + $sensor_ring}]
set east_x0 [expr {$slice3_x1 + $partition_channel}]

# West strip: the CXL port registers and the completion output, over the
# whole height west of the slices
set west [odb::dbRegion_create $block west_strip]
$west setRegionType INCLUSIVE
region_box $west $core_x0 $core_y0 $slice0_x0 $core_y1

# Middle of the spine: from a little short of halfway along the spine to
# the south-east strip, where each register finds the point between its
# two ends
set spine [odb::dbRegion_create $block spine_middle]
$spine setRegionType INCLUSIVE
set spine_span [expr {$east_x0 - $slice0_x0}]
region_box $spine [expr {$slice0_x0 + 0.45 * $spine_span}] $slice3_y1 $east_x0 $slice1_y0

# South-east and east strip: write buffer, DRAM arbiter, the read data port
# and the flash queue, south of the sensor's ring and the miss buffer, and
# along the east edge beside the miss buffer
set east [odb::dbRegion_create $block east_strip]
$east setRegionType INCLUSIVE
region_box $east $east_x0 $core_y0 $core_x1 $ring_y0
region_box $east $ring_x1 $ring_y0 $core_x1 [expr {$missbuf_y0 - $partition_channel}]
region_box $east [expr {$missbuf_x1 + $partition_channel}] $ring_y0 $core_x1 $core_y1

# Put each unit's cells into its region's group
set groups [dict create west [odb::dbGroup_create $west west_units] \
  spine [odb::dbGroup_create $spine spine_units] east [odb::dbGroup_create $east east_units]]
set members [dict create west 0 spine 0 east 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists unit_of($name)]} { continue }
  [dict get $groups $unit_of($name)] addInst $inst
  dict incr members $unit_of($name)
}
puts "placement: [dict get $members west] cells in the west strip, [dict get $members spine] in the middle\
 of the spine, [dict get $members east] in the south-east and east strip"
