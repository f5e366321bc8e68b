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

# Hide the supply straps and the upper layers, so that cells and partitions show
set options {}
foreach option {Nets/Power Nets/Ground Layers/M7 Layers/M8 Layers/M9 Layers/V6 Layers/V7 Layers/V8} {
  lappend options -display_option [list $option false]
}
puts "picture: $::env(PICTURE_DEF) to $::env(PICTURE_PNG)"
save_image -resolution 0.6 {*}$options $::env(PICTURE_PNG)
