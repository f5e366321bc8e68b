# Scan replacement

source flow/settings.tcl
source flow/load.tcl
read_db $layout_dir/floorplan.odb
source flow/constraints.tcl
source flow/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  puts "FAIL scan: the design has no scan_en net"
  exit 1
}

# Swap every flop for a scan flop with its enable on scan_en
set replaced 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set replacement [scan_replacement $inst]
  if {$replacement eq {}} {
    if {[regexp {^(DFF|ASYNC_DFF|SDF)} $master_name]} {
      lappend kept [$inst getName]
    }
    continue
  }
  lassign $replacement scan_name invert
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output [expr {$invert ? "Q" : "QN"}]
  set output_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster $scan_name] $name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  if {$output_net ne "NULL"} {
    [$flop findITerm QN] connect $output_net
  }
  if {$invert} {
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] scan_data_inverter_$inverted]
    set inverted_net [odb::dbNet_create $block scan_data_inverted_$inverted]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    [$flop findITerm D] connect $inverted_net
    incr inverted
  } else {
    [$flop findITerm D] connect $data_net
  }
  incr replaced
}

# Only the reset synchronizers may keep plain flops
foreach name $kept {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  set allowed 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set allowed 1 }
  }
  if {!$allowed} {
    puts "FAIL scan: $name ($master_name) has no scan replacement"
    exit 1
  }
}
puts "scan: $replaced flops replaced, $inverted with an inverter on D, [llength $kept] reset synchronizer flops kept"

write_db $layout_dir/scan.odb
write_def $layout_dir/scan.def
