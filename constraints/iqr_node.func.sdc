# Node, functional mode (ps, fF)

# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays carry 10% instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan held off, since the chains shift only in the shift mode
set_case_analysis 0 [get_ports scan_en]

# The node's timing views are written without the driving cell, because the
# chip times its own drivers and would otherwise count them twice.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# channel-row input, west
set_input_delay {*}$core -max 400 [get_ports {channel_row_data* channel_row_valid}]
set_input_delay {*}$core -min 0 [get_ports {channel_row_data* channel_row_valid}]
set_output_delay {*}$core -max 400 [get_ports channel_row_ready]
set_output_delay {*}$core -min 0 [get_ports channel_row_ready]

# chain input, west
set_input_delay {*}$core -max 500 [get_ports {chain_in_data* chain_in_first chain_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {chain_in_data* chain_in_first chain_in_valid}]
set_output_delay {*}$core -max 500 [get_ports chain_in_credit]
set_output_delay {*}$core -min 0 [get_ports chain_in_credit]

# chain output, east
set_output_delay {*}$core -max 500 [get_ports {chain_out_data* chain_out_first chain_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {chain_out_data* chain_out_first chain_out_valid}]
set_input_delay {*}$core -max 500 [get_ports chain_out_credit]
set_input_delay {*}$core -min 0 [get_ports chain_out_credit]

# sample bus, north to south
set_input_delay {*}$core -max 450 [get_ports {fft_in_data* fft_in_valid}]
set_input_delay {*}$core -min 0 [get_ports {fft_in_data* fft_in_valid}]
set_output_delay {*}$core -max 450 [get_ports {fft_out_data* fft_out_valid}]
set_output_delay {*}$core -min 0 [get_ports {fft_out_data* fft_out_valid}]

# core reset and core scan chains
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]
set core_scan_out [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]
set_input_delay {*}$core -max 500 [get_ports [concat rst_n $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat rst_n $core_scan_in]]
set_output_delay {*}$core -max 500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# APB on pclk, with its reset and the pclk scan chain
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_input_delay {*}$apb -max 500 [get_ports {presetn scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {presetn scan_in[16]}]
set_output_delay {*}$apb -max 500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# clk and pclk crossings
# Only synchronizers and the held configuration snapshot cross between the
# clocks. The request, snapshot and status paths into clk are bounded to one
# core cycle, so the snapshot has settled before the synchronized request
# takes it.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge and status synchronizers on pclk get the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same, from clk into the pclk synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
