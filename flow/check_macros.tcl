# Macro legality

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_errors 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Check each macro on its own
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is not fixed"
    incr macro_errors
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr macro_errors
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr macro_errors
  }
  if {[dict exists $macro_orientations $master] &&
      [$inst getOrient] ni [dict get $macro_orientations $master]} {
    puts "FAIL macro $name stands in [$inst getOrient], not in [dict get $macro_orientations $master]"
    incr macro_errors
  }
}

# Check pairs for overlap
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "FAIL macros [$first getName] and [$second getName] overlap"
      incr macro_errors
    }
  }
}

# Check the fixed cells against the rows and each other. The cells that are
# not placed yet are taken out first, so this runs on a saved database only.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "FAIL macros: check_placement: $message"
  incr macro_errors
}

if {$macro_errors > 0} {
  puts "FAIL macros: $macro_errors errors"
  foreach file $saved_files {
    file delete $file
  }
  exit 1
}
puts "macros: [llength $macros] placed legally"
