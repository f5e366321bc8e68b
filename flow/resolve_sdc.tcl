# Constraints resolved for integration

source flow/settings.tcl
source flow/load.tcl
read_db build/$level/final/$level.odb
read_spef build/$level/final/$level.spef
set resolved_sdc $::env(RESOLVED_SDC)

proc worst_slacks {} {
  list [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Time the resolved file alone, and compare its worst slacks with those of
# the constraints that it came from
if {[info exists ::env(RESOLVED_COMPARE)]} {
  read_sdc $resolved_sdc
  set file [open $resolved_sdc.slack]
  set expected [string trim [read $file]]
  close $file
  set measured [worst_slacks]
  foreach name {setup hold} want $expected got $measured {
    if {abs($want - $got) > 0.5} {
      puts "FAIL resolve: $level worst $name slack $got ps with $resolved_sdc, $want ps with $sdc_file"
      exit 1
    }
  }
  puts "resolve: $level worst slacks $measured ps with $resolved_sdc, as with $sdc_file"
  exit 0
}

# Read the mode's constraints as sign-off does, on the built tree, so that
# each port budget names the register clock pin nearest the mean clock
# arrival. The written file then needs no helper procedures.
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdc -no_timestamp -digits 3 $resolved_sdc
set file [open $resolved_sdc.slack w]
puts $file [worst_slacks]
close $file

# Fail on a constraint that the written file lost
set file [open $resolved_sdc]
set text [read $file]
close $file
set file [open $sdc_file]
set source_text [read $file]
close $file
foreach command {create_clock create_generated_clock set_input_delay set_output_delay set_clock_uncertainty set_false_path set_max_delay set_multicycle_path} {
  set source_count [llength [regexp -all -inline -line "^\\s*$command\\M" $source_text]]
  set written_count [llength [regexp -all -inline -line "^$command\\M" $text]]
  if {$source_count > 0 && $written_count == 0} {
    puts "FAIL resolve: $command is in $sdc_file but not in $resolved_sdc"
    exit 1
  }
}
if {[regexp -line {^source|at_mean_arrival|mean_clock_arrival} $text]} {
  puts "FAIL resolve: $resolved_sdc still calls the helper"
  exit 1
}
puts "resolve: $level constraints from $sdc_file written to $resolved_sdc, worst slacks [worst_slacks] ps"
