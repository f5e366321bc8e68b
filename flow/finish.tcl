# Final layout, parasitics and netlist

source flow/settings.tcl
set timing_corners {SS FF}
source flow/load.tcl
read_db $layout_dir/route.odb
set ::clock_tree_built 1
source flow/constraints.tcl
set_propagated_clock [all_clocks]
source flow/report_timing.tcl

set final_dir build/$level/final
file mkdir $final_dir

# Save the layout before extraction, which drops the router's patches
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

# Extract the routed wires and time both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
read_spef $final_dir/$level.spef
report_stage_timing final

# Count antenna violations on the final wires
puts "final: [check_antennas] antenna violations"

write_db $layout_dir/final.odb
