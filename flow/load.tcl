# Read the kit, memory and block views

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

# Read the libraries of each corner of the session
set corner_option {}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
foreach timing_corner $timing_corners {
  if {[llength $timing_corners] > 1} {
    set corner_option [list -corner $timing_corner]
  }
  foreach lib [corner_libs $timing_corner] {
    read_liberty {*}$corner_option $lib
  }
  foreach macro $kit_macros {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
  read_liberty {*}$corner_option views/sensor/pcm_thermal_sensor_${timing_corner}.lib

  # Add hardened partitions
  if {[info exists block_levels]} {
    foreach block $block_levels {
      read_liberty {*}$corner_option build/$block/final/${block}_$timing_corner.lib
    }
  }
}
