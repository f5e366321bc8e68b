# Power grid

source flow/settings.tcl
source flow/load.tcl
read_db $layout_dir/scan.odb
source flow/constraints.tcl

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "pcm_top"} {
  source flow/top_power.tcl
} else {
  # Rails on M1 and M2, a mesh on M5 and M6, and the M6 straps as the
  # partition's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.120 -pitch 4.32 -offset 0.54
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 8.64 -offset 1.08
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # Reach the SRAM supply pins on M4 from the M5 stripes above them
  define_pdn_grid -name memories -macro -cells $kit_macros -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memories -layers {M4 M5}
  pdngen
}

# Every supply pin must be on its net
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL power: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "FAIL power: $unconnected supply pins unconnected"
  exit 1
}
puts "power: every supply pin is connected"

write_db $layout_dir/power.odb
write_def $layout_dir/power.def
