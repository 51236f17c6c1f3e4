# Node, scan shift (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays carry 10% instead.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# scan_en held high, so that every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# tester ports, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# core clock ports, with chains 0 to 15
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_inputs [concat rst_n channel_row_data* channel_row_valid chain_in_data* chain_in_first chain_in_valid chain_out_credit fft_in_data* fft_in_valid [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set core_outputs [concat channel_row_ready chain_in_credit chain_out_data* chain_out_first chain_out_valid fft_out_data* fft_out_valid [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# APB clock ports, with chain 16
set apb_inputs [get_ports {presetn apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot* scan_in[16]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[16]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# clk and pclk crossings
# No chain crosses between the clocks, but the flops' data pins are still
# timed while shifting, so the functional crossings keep their bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The same bound into the pclk synchronizers.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same, from clk into pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
