# Flow settings shared by every level

set level $::env(LEVEL)
set layout_dir build/$level/layout
set netlist build/$level/synth/$level.v
set sdc_file build/$level/synth/$level.sdc
if {[info exists ::env(NETLIST)]} { set netlist $::env(NETLIST) }
if {[info exists ::env(SDC)]} { set sdc_file $::env(SDC) }

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set flavors {R L SL}
set flavor_names {R RVT L LVT SL SLVT}

# Cell libraries of a corner (SS, TT, FF). Take the oldest release of a
# group, the one that every corner has.
proc corner_libs {corner} {
  global flavor_names lib_dir
  set libs {}
  foreach {flavor vt} $flavor_names {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Time at the slow corner, or at the one that CORNER names. A stage that
# repairs hold sets timing_corners to both the slow and the fast corner.
set corner SS
if {[info exists ::env(CORNER)]} { set corner $::env(CORNER) }
set timing_corners [list $corner]
set cell_libs [corner_libs $corner]

# Memories and black boxes
set kit_macros {fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}
set sensor_lef views/sensor/pcm_thermal_sensor.lef
set sensor_lib views/sensor/pcm_thermal_sensor_${corner}.lib

# Cells that the repairs must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Scan cells
set scan_buffer BUFx4_ASAP7_75t_R
set scan_inverter INVx1_ASAP7_75t_R
set scan_enable_fanout 24
set scan_trunk_buffer BUFx12f_ASAP7_75t_R
set scan_trunk_fanout 4
set scan_chain_limit 800
set scan_balance 0.10

# Scan shift clock, and the scan_en budget of that mode at a partition
# (60% of the period outside, as in every partition port)
set shift_period 10000
set scan_enable_delay 6000

# Taps, closer than the 30 um that the kit allows
set tap_distance 20.0

# Clock tree cells. LVT buffers keep the insertion delay, and with it
# the derated share of the tree, short.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set memory_gate_cell ICGx3_ASAP7_75t_R

# Ports that get a buffer of their own before the tree, clocks and scan_en
# apart, which have trees
set port_buffer BUFx4_ASAP7_75t_R
set unbuffered_ports {clk hclk scan_en}

# Repair margins after the tree (ps). A partition keeps a few ps of hold
# in hand, because flat timing reads its hold 4 to 6 ps worse than alone.
set setup_margin 5
set hold_margin 10

# Routing, which starts only within this setup slack (ps) at global route
set route_setup_floor -100.0
set filler_cells {}
foreach flavor $flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Placement grid of a partition in the top, so that its rows and its M3
# and M5 tracks stay on the top's grid in both row orientations
set block_grid_x 0.432
set block_grid_y 1.080

# Die plan shared by the levels. Both rows hold partitions of the slice's
# height around the spine, the die is twice as wide as it is tall, the
# sensor stands a third of the width from the east edge, and the miss
# buffer fills the north-east corner east of the sensor's ring.
set slice_height 108.0
set spine_height 70.0
set west_strip 25.0
set east_strip 20.0
set sensor_size 30.0
set sensor_ring 10.0
set top_margin 2.16
set top_height [expr {2 * ($slice_height + $top_margin) + $spine_height}]
set top_width [expr {2 * $top_height}]
set sensor_x [expr {$top_width - $top_width / 3.0}]
set sensor_y [expr {$top_height / 2.0}]
set missbuf_x [expr {$sensor_x + $sensor_size / 2 + $sensor_ring}]
set missbuf_width [expr {$top_width - $top_margin - $east_strip - $missbuf_x}]

# Read a parameter of the design's package
proc package_value {name} {
  set file [open rtl/pcm_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam int $name = (\[^;\]+);" $text -> value]} {
    error "pcm_pkg has no parameter $name"
  }
  return [expr $value]
}

# Level settings
source flow/$level.tcl
