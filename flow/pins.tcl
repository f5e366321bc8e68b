# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Return the ports that match a list of patterns, in pattern order and
# bit order, each port once
proc ports_in_order {patterns} {
  global placed_ports
  set ordered {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND}} { continue }
      if {[info exists placed_ports($name)]} { continue }
      if {[string match $pattern $name]} {
        lappend group $name
        set placed_ports($name) 1
      }
    }
    lappend ordered {*}[lsort -dictionary $group]
  }
  return $ordered
}

# Spread ports evenly along a stretch of an edge, taking the layers in
# turn, each pin on a track of its layer
proc spread_pins {ports edge from to layers} {
  global dbu die_width die_height
  set count [llength $ports]
  if {$count == 0} { return }
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set along [expr {$from + $index * $step}]
    if {$edge in {north south}} {
      set tracks [$grid getGridX]
    } else {
      set tracks [$grid getGridY]
    }
    set target [expr {round($along * $dbu)}]
    set nearest [lindex $tracks [lsearch -bisect -integer $tracks $target]]
    set along [expr {$nearest / double($dbu)}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      north { set location [list $along [expr {$die_height - 0.2}]]; set size [list $width 0.4] }
      south { set location [list $along 0.2]; set size [list $width 0.4] }
      west { set location [list 0.2 $along]; set size [list 0.4 $width] }
      east { set location [list [expr {$die_width - 0.2}] $along]; set size [list 0.4 $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

switch $level {
  pcm_slice {
    # Requests enter at the west end, nearest the router, and hit, append
    # and flash commands leave towards the arbiter in the east
    set order {
      req_valid req_write req_page* req_line* req_host_tag* req_slot* req_credit
      reset_n init_done scan_en scan_in* scan_out* clk
      slot_credit* hit_credit hit_* append_credit append_*
      fcmd_credit fcmd_* fcpl_* done_*
    }
    spread_pins [ports_in_order $order] $pin_edge 3.0 [expr {$die_width - 3.0}] $pin_layers
  }
  pcm_missbuf {
    # Appended lines arrive from the write buffer at the west end of the
    # south edge, and replays leave towards the arbiter in the east
    set order {
      app_valid app_slice* app_entry* app_trigger app_write app_line* app_host_tag* app_frame*
      app_be* app_data* app_credit slot_credit*
      reset_n init_done scan_en scan_in* scan_out* clk
      rep_credit rep_valid rep_write rep_last rep_slice* rep_entry* rep_addr* rep_host_tag*
      rep_be* rep_data*
    }
    spread_pins [ports_in_order $order] $pin_edge 3.0 [expr {$die_width - 3.0}] $pin_layers
  }
  pcm_top {
    source flow/top_pins.tcl
  }
}

# Every signal port must have found its place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {![info exists placed_ports([$bterm getName])]} {
    puts "FAIL pins: port [$bterm getName] is in no pin group"
    exit 1
  }
}
