# Tile, scan shift (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en held high, so that every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tester ports
# The broadcasts and the stall come from the node's repeaters in this mode
# too, no earlier than 40 ps after the clock at the tile's registers.
set inputs [get_ports {rst stall tile_index* command_* rotation_* coefficient_* load_*}]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 40 $inputs
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 40 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
