# Partition views for the top

source flow/settings.tcl
source flow/load.tcl
read_db $layout_dir/detail_place.odb
source flow/constraints.tcl

# Block every layer that the partition uses, pins and supply straps apart
write_abstract_lef -bloat_occupied_layers $layout_dir/$level.lef

# Time the clock port without its driving cell, which would otherwise
# land in every arc of the model
set_drive 0 [get_ports clk]
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner $layout_dir/${level}_$corner.lib

write_db $layout_dir/abstract.odb
