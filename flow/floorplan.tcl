# Floorplan

source flow/settings.tcl
source flow/load.tcl
read_verilog $netlist
link_design $level
source flow/constraints.tcl
source flow/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Measure the cells as they will stand after scan replacement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area [$master getName]]}]
    continue
  }
  set replacement [scan_replacement $inst]
  if {$replacement eq {}} {
    set cell_area [expr {$cell_area + [master_area [$master getName]]}]
  } else {
    lassign $replacement scan_master inverted
    set cell_area [expr {$cell_area + [master_area $scan_master] + $inverted * [master_area $scan_inverter]}]
  }
}
puts [format "floorplan: %.1f um2 of cells after scan replacement, %.1f um2 of macros" $cell_area $macro_area]

# Lay out rows, tracks, macros and taps
proc lay_out {die_width die_height} {
  global core_margin site platform_dir tap_distance tap_master macro_halo level
  set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
  source $platform_dir/openRoad/make_tracks.tcl
  uplevel #0 source flow/macros.tcl
  if {$level eq "pcm_top"} {
    uplevel #0 source flow/keep_outs.tcl
  }
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

proc tap_area {} {
  global tap_master
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { incr count }
  }
  return [expr {$count * [master_area $tap_master]}]
}

# Size a partition at its utilization with the taps of a first try
# counted. A slice keeps the height of its row and the miss buffer the
# width of its corner. A slice whose row of tag SRAMs is wider than that
# takes the row's width and gets its height from the utilization instead,
# so that it stands lower in its row of the top.
if {[info exists utilization]} {
  set fixed_height [info exists die_height]
  set row_height_limit [expr {$fixed_height ? $die_height : 0.0}]
  set least_width 0.0
  if {[info exists macro_row]} {
    set least_width [expr {2 * $core_margin + 2 * $site_width}]
    foreach {name gap} $macro_row {
      set master [[ord::get_db] findMaster $name]
      set least_width [expr {$least_width + [$master getWidth] / double($dbu) + $gap}]
    }
    set least_width [expr {ceil($least_width / $block_grid_x) * $block_grid_x}]
  }
  set taps 0.0
  foreach attempt {first final} {
    set area [expr {($cell_area + $macro_area + $taps) / $utilization}]
    if {$fixed_height} {
      set die_height $row_height_limit
      set core_width [expr {$area / ($die_height - 2 * $core_margin)}]
      set die_width [expr {round(($core_width + 2 * $core_margin) / $block_grid_x) * $block_grid_x}]
      if {$die_width < $least_width} {
        set die_width $least_width
        set core_height [expr {$area / ($die_width - 2 * $core_margin)}]
        set die_height [expr {round(($core_height + 2 * $core_margin) / $block_grid_y) * $block_grid_y}]
      }
    } else {
      set core_height [expr {$area / ($die_width - 2 * $core_margin)}]
      set die_height [expr {round(($core_height + 2 * $core_margin) / $block_grid_y) * $block_grid_y}]
    }
    if {$attempt eq "final"} {
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $tap_master} {
          odb::dbInst_destroy $inst
        } elseif {[[$inst getMaster] isBlock]} {
          $inst setPlacementStatus NONE
        }
      }
      foreach row [$block getRows] {
        odb::dbRow_destroy $row
      }
    }
    lay_out $die_width $die_height
    set taps [tap_area]
  }
} else {
  set die_width $top_width
  set die_height $top_height
  lay_out $die_width $die_height
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set planned [expr {($cell_area + $macro_area + [tap_area]) / $core_area}]
puts [format "floorplan: die %.3f x %.3f um, utilization after scan replacement %.1f%%" \
  $die_width $die_height [expr {100 * $planned}]]

set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

source flow/pins.tcl

write_db $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def

# Check the macros and taps
set saved_files [list $layout_dir/floorplan.odb $layout_dir/floorplan.def]
source flow/check_macros.tcl
