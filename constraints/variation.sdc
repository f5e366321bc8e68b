# On-chip variation

# Derate every cell and net by 5%, early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the macros by 10% whose Liberty holds only typical figures: the SRAMs,
# and at the top the sensor, whose three views carry the same timing
foreach macro $typical_only_macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
