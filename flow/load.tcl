# Read the kit, memory and block views

read_lef $tech_lef
foreach flavor $flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $kit_macros {
  read_lef $platform_dir/lef/$macro.lef
}
read_lef $sensor_lef

foreach lib $cell_libs {
  read_liberty $lib
}
foreach macro $kit_macros {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $sensor_lib

# Add hardened partitions
if {[info exists block_levels]} {
  foreach block $block_levels {
    read_lef build/$block/layout/$block.lef
    read_liberty build/$block/layout/${block}_$corner.lib
  }
}
