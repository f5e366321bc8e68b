# Synthesis of one level

lassign $argv level out_dir file_list sdc_file
set black_boxes [lrange $argv 4 end]
puts "synthesis: $level from $file_list with $sdc_file"

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 6}]

# Read the SS libraries of three thresholds, macros last because the first file sets the units
set platform $env(FLOW_HOME)/platforms/asap7
foreach threshold {R L SL} {
  foreach group [list SIMPLE_${threshold}VT_SS_nldm_211120.lib.gz \
                      AO_${threshold}VT_SS_nldm_211120.lib.gz \
                      OA_${threshold}VT_SS_nldm_211120.lib.gz \
                      INVBUF_${threshold}VT_SS_nldm_220122.lib.gz \
                      SEQ_${threshold}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x34 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists env(SYNTH_EXTRA_LIBS)]} {
  foreach extra $env(SYNTH_EXTRA_LIBS) {
    read_liberty $extra
  }
}

# Read the technology, cell and macro views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Buffer every signal that reaches eight or more register and macro pins, so that
# the netlist's own timing holds its fan-out trees (layout may build them anew).
# Lengthen paths between registers by 5% more than the constraints' derate, to
# leave layout room for what placement loses.
set_layout_estimate -figures {pin_trees 8 derate 0.05}

# Bar cells that layout can't use
# DFFHQx4 has no scan twin, and every register must become a scan flop later.
# Falling-edge flops are barred so that every chain shifts on one edge.
# Scan flops come only from layout, and the design has no latch.
# The weak xp and x1p sizes are barred as in the platform's own settings.
set_dont_use {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF*}

# Read the RTL
set list [open $file_list]
set files [split [string trim [read $list]] \n]
close $list
set box_options {}
foreach box $black_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $level {*}$box_options {*}$files

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Count port delays from the registers' clock, as the constraints' at_mean_arrival
# does once the tree is built. Without a latency, gatesyn lets inputs gain and
# outputs lose its estimate of the tree.
set_clock_latency 0 [all_clocks]

# Build, with the stages that guide the equivalence check
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$level.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_wns -digits 1 > $out_dir/timing.txt
report_tns -digits 1 >> $out_dir/timing.txt
report_checks -path_count 50 -format end -digits 1 >> $out_dir/timing.txt
report_checks -path_count 10 -digits 1 >> $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Count cells by threshold, since SLVT is held to a share of all cells
set counts [dict create R 0 L 0 SL 0 other 0]
foreach cell [get_cells *] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> threshold]} {
    set threshold other
  }
  dict incr counts $threshold
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set summary [open $out_dir/thresholds.txt w]
dict for {threshold count} $counts {
  puts $summary [format "%-6s %7d %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
close $summary
puts "synthesis: $total cells, [dict get $counts SL] of them SLVT"
puts "synthesis: wrote $out_dir/$level.v"
