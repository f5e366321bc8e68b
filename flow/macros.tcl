# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# Return the instances of a master, sorted by name
proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a coordinate down to the site or row grid of the core
proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Place a row of macros from west to east. Each entry is an instance, its
# orientation and the gap to the next one.
proc place_row {entries x y} {
  foreach {inst orientation gap} $entries {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set x [expr {$x + [width_of $inst] + $gap}]
  }
}

proc row_width {entries} {
  set width 0.0
  foreach {inst orientation gap} $entries {
    set width [expr {$width + [width_of $inst] + $gap}]
  }
  return $width
}

switch $level {
  pcm_slice {
    # Tag SRAMs in three mirrored pairs along the south edge, each pair
    # facing its pin channel, and the PLRU file on top of the east end with
    # its pins towards the logic
    set tags [instances_of fakeram_256x64 6]
    set plru [instances_of fakeregfile_64x64 1]
    set row {}
    foreach {left right} $tags {
      lappend row $left MY $pin_channel $right R0 0.0
    }
    set x [snap [expr {($core_llx + $core_urx - [row_width $row]) / 2}] $core_llx $site_width]
    place_row $row $x $core_lly
    set last [lindex $tags end]
    set x [expr {$x + [row_width $row] - [width_of $plru]}]
    set y [snap [expr {$core_lly + [height_of $last] + 2 * $macro_halo}] $core_lly $row_height]
    place_row [list $plru MY 0.0] $x $y
  }
  pcm_missbuf {
    # Data SRAMs in two mirrored pairs along the north edge, then the
    # byte-enable and descriptor SRAMs as a third pair
    set data [instances_of fakeram_256x128 4]
    set enables [instances_of fakeram_256x64 1]
    set descriptors [instances_of fakeram7_256x34 1]
    set row {}
    foreach {left right} $data {
      lappend row $left MY $pin_channel $right R0 0.0
    }
    lappend row $enables MY $pin_channel $descriptors R0 0.0
    set x [snap [expr {($core_llx + $core_urx - [row_width $row]) / 2}] $core_llx $site_width]
    set y_data [snap [expr {$core_ury - [height_of [lindex $data 0]]}] $core_lly $row_height]
    set y_small [snap [expr {$core_ury - [height_of $enables]}] $core_lly $row_height]
    place_row [lrange $row 0 11] $x $y_data
    set x [expr {$x + [row_width [lrange $row 0 11]]}]
    place_row [lrange $row 12 end] $x $y_small
  }
  pcm_top {
    source flow/top_macros.tcl
  }
}

# Fix the macros where they stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
