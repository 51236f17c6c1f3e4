# Tile, functional mode (ps, fF)

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan held off, since the chains shift only in the shift mode
set_case_analysis 0 [get_ports scan_en]

# The top drives every tile pin from a repeater close by and loads each
# output with one, so the node's own port figures are used here too. The
# tile's timing views are written without the driving cell, because the node
# times its repeater itself and would otherwise count it twice.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The node's repeaters deliver the broadcasts and the stall no earlier than
# 40 ps after the clock at the tile's registers, at every corner, so hold
# inside the tile counts from there.

# broadcasts and the other inputs registered at their pins
set registered [get_ports {rst tile_index* command_* rotation_* coefficient_* load_*}]
set_input_delay {*}$outside -max 709 $registered
set_input_delay {*}$outside -min 40 $registered

# stall, into the clock gates' enables
set_input_delay {*}$outside -max 659 [get_ports stall]
set_input_delay {*}$outside -min 40 [get_ports stall]

# terms to the gather
set terms [get_ports term_*]
set_output_delay {*}$outside -max 759 $terms
set_output_delay {*}$outside -min 0 $terms

# The scan ports join only scan paths at the node, so this mode holds them to
# the node's budget for its other ports. Each scan input comes from a node
# port through the node's repeaters or from the tile's own scan output, no
# earlier than 40 ps after the clock, like the broadcasts. From 0 ps the
# tile put 155 ps of hold cells behind its scan inputs, which the node's
# scan paths then lacked at setup.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 40 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
