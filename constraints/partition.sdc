# Partition clock and ports

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan_en at its value in this mode, because it is static in each mode
# (0 in functional mode, 1 while shifting) and the shift paths are timed apart
set_case_analysis $scan_enable [get_ports scan_en]

# Drive and load, as the specification gives for the top's ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# The partition keeps 40% of the period between a port and its register, and
# the other 60% is left to the top (wires, bus stages and the register at the
# other end), so every delay outside is 0.6 of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_share 0.6
set port_delay [expr {$outside_share * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $port_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $port_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source [file join [file dirname [info script]] variation.sdc]
