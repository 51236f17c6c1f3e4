# ECO-only constraints of the node, after each mode's SDC

# core scan inputs into the tiles
set core_scan_in [get_ports -quiet {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
if {[llength $core_scan_in] != 16} { error "eco constraints: [llength $core_scan_in] core scan inputs, 16 expected" }
set_input_delay {*}[at_mean_arrival clk] -max [expr {500 + $::env(TILE_SCAN_SETUP_MARGIN)}] $core_scan_in

# other core inputs, at the functional budgets
set core_budgets {
    {channel_row_data* channel_row_valid} 400
    {chain_in_data* chain_in_first chain_in_valid chain_out_credit rst_n} 500
    {fft_in_data* fft_in_valid} 450
}
foreach {patterns budget} $core_budgets {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { error "eco constraints: no port matches $patterns" }
    set_input_delay {*}[at_mean_arrival clk] -max [expr {$budget + $::env(CORE_INPUT_SETUP_MARGIN)}] $ports
}
