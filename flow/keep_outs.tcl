# Keep-outs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keep cells out of the sensor and its ring, and routing below M6 off its body
set sensor [$block findInst u_sensor]
set body [$sensor getBBox]
set ring [dbu $sensor_ring]
odb::dbBlockage_create $block [expr {[$body xMin] - $ring}] [expr {[$body yMin] - $ring}] \
  [expr {[$body xMax] + $ring}] [expr {[$body yMax] + $ring}]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [$body xMin] [$body yMin] [$body xMax] [$body yMax]
}

# Keep cells out of the plain channels between partitions
foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
  set west_box [[$block findInst $west] getBBox]
  set east_box [[$block findInst $east] getBBox]
  odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]
}

# Take the rows out from under every placement blockage, so that no tap or
# end cap lands there
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax] ||
        [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set x0 [$row_box xMin]
    set x1 [$row_box xMax]
    set y [$row_box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_start [expr {$x0 + int(ceil(double([$box xMax] - $x0) / $step)) * $step}]
    set east_sites [expr {($x1 - $east_start) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $step
    }
  }
}
