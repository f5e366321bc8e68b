# Layout picture of the top level

# Read the kit views, the sensor and the partitions' abstracts
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef views/sensor/pcm_thermal_sensor.lef
foreach partition_lef $::env(PICTURE_LEFS) {
  read_lef $partition_lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Sort the macros into partitions and SRAMs
set sensor [$block findInst u_sensor]
if {$sensor == "NULL"} {
  error "picture: FAIL u_sensor is not in $::env(PICTURE_DEF)"
}
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$inst getName] == "u_sensor"} {
    continue
  }
  if {[string match pcm_* [$master getName]]} {
    lappend partitions $inst
  } else {
    lappend memories $inst
  }
}
puts "picture: [llength $partitions] partitions, [llength $memories] SRAM macros at the top"

# Take the sensor's ring from the placement blockage around its body
set body [box_microns [$sensor getBBox]]
set ring {}
foreach blockage [$block getBlockages] {
  lassign [box_microns [$blockage getBBox]] x0 y0 x1 y1
  lassign $body body_x0 body_y0 body_x1 body_y1
  if {$x0 < $body_x0 && $y0 < $body_y0 && $x1 > $body_x1 && $y1 > $body_y1} {
    set ring [list $x0 $y0 $x1 $y1]
  }
}
if {$ring == {}} {
  error "picture: FAIL no placement blockage surrounds u_sensor"
}
puts "picture: sensor ring [format {%.2f %.2f %.2f %.2f} {*}$ring]"

# Leave a strip under the die for the legend
lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set resolution 0.45
set legend_height 18.0
set area [list $die_x0 [expr {$die_y0 - $legend_height}] $die_x1 $die_y1]
set legend_y [expr {$die_y0 - $legend_height / 2}]

# Read the rows of core bumps, so that no pad crosses a partition's label
set bump_file [open $::env(PICTURE_BUMPS)]
set bump_rows {}
foreach {site y} [regexp -all -inline {"M9", [0-9.]+, ([0-9.]+)\]} [read $bump_file]] {
  lappend bump_rows $y
}
close $bump_file
set bump_rows [lsort -real -unique $bump_rows]

# Place a label halfway between two bump rows, as near the middle of y0 to y1
# as the rows allow
proc label_y {y0 y1} {
  set middle [expr {($y0 + $y1) / 2}]
  set best {}
  foreach lower [lrange $::bump_rows 0 end-1] upper [lrange $::bump_rows 1 end] {
    set gap [expr {($lower + $upper) / 2}]
    if {$gap < $y0 || $gap > $y1} {
      continue
    }
    if {$best == {} || abs($gap - $middle) < abs($best - $middle)} {
      set best $gap
    }
  }
  if {$best == {}} {
    return $middle
  }
  return $best
}

# Add a legend entry and move past it, at about 3.3 um a character
set legend_x [expr {$die_x0 + 4}]
proc legend_label {text color} {
  add_label -position [list $::legend_x $::legend_y] -anchor "left center" -color $color -size 10 $text
  set ::legend_x [expr {$::legend_x + [string length $text] * 3.3 + 12}]
}

set bump_colors {VDD #ff4040 VSS #40a8ff VDD_SNS #ffe000 VSS_SNS #40ff60}
set sensor_color #ff40ff
set ring_color #ff9900
set cell_color #a0a0a4

gui::show {
  # Show cell and macro outlines without routing or fill
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Regions" visible false

  # Draw standard cells, which fall under the default size limit at this scale
  gui::set_display_controls "Misc/Detailed view" visible true

  # Fill and label the partitions, the SRAMs and the sensor
  foreach inst $partitions {
    gui::highlight_inst [$inst getName] 7
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [label_y $y0 $y1]] -color white -size 16 [$inst getName]
  }
  foreach inst $memories {
    gui::highlight_inst [$inst getName] 2
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    add_label -position [list [expr {$x0 - 2}] [expr {($y0 + $y1) / 2}]] -anchor "right center" -color cyan \
      -size 11 SRAM
  }
  gui::highlight_inst u_sensor 3

  # Write the legend in the strip under the die
  foreach {text color} [list "standard cells" $cell_color u_sensor $sensor_color "10 um cell-free ring" $ring_color] {
    legend_label "\u25a0 $text" $color
  }
  legend_label "bump pads" white
  foreach {net color} $bump_colors {
    legend_label "\u25a0 $net" $color
  }
  add_label -position [list [expr {$die_x1 - 4}] $legend_y] -anchor "right center" -color white -size 10 \
    [format "die %.2f x %.2f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

  puts "picture: $::env(PICTURE_DEF) to $::env(PICTURE_PNG)"
  save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
} false

# Draw the bump pads and the sensor ring over the picture
set color_options {}
foreach {net color} $bump_colors {
  lappend color_options --color $net=$color
}
exec python3 scripts/picture_overlay.py --image $::env(PICTURE_PNG) --area {*}$area \
  --bumps $::env(PICTURE_BUMPS) --pad 16 {*}$color_options \
  --ring {*}$ring {*}$body --ring-color $ring_color >@ stdout 2>@ stderr
