# Node routing on M2 to M7, fill, routed netlist and parasitics

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/node/tile_nets.tcl
source flow/node/clock_arrivals.tcl

# The tree is built, so the port budgets count from its mean arrival.
set ::clock_tree_built 1
open_stage_corners cts
set_propagated_clock [all_clocks]

keep_upper_layer_nets route

# port buffers
# Setup repair at the tree can take a port's buffer out (it did so on
# channel_row_valid), and sign-off wants one at every port. Each input that
# drives anything but a lone buffer gets one again, kept from later repairs.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
        -buffer_name port_buffer_$name -net_name port_$name
    lappend port_buffers [[lindex [$net getITerms] 0] getInst]
}
foreach buffer $port_buffers { set_dont_touch [get_cells [$buffer getName]] }
puts "route: [llength $port_buffers] port buffers put back"
detailed_placement

# global route, then repair on its wires
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $out/routed_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_with_scan_enable $::env(SCAN_ENABLE)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(ROUTE_SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/routed_congestion.rpt
report_stage global_routed global_routing

# detailed route
detailed_route -output_drc $out/routed_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ASAP7's technology LEF has no antenna rules, so this only confirms that
# nothing is left to repair.
if {[check_antennas]} { error "antenna violations after routing" }

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_supply_pins
check_macros

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {ss ff} { read_spef -corner $corner $out/routed.spef }

# root delay on extracted wires
# Before routing, the mean arrival is estimated 27 to 50 ps later than the
# extracted tree gives, most of it on the long net from the port buffers to
# the tree's root. The tree step aims high, and here the root buffers take
# the flavour (R, L or SL) that brings the extracted mean closest to
# CLOCK_INSERTION. The flavours share a footprint, so no wire changes and
# the extraction above stays valid. The arrivals are read from the SPEF of each
# corner: taken straight after extraction in this session they came out 50
# to 60 ps late.
set root_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay_* [$inst getName]]} { lappend root_buffers $inst }
}
set target $::env(CLOCK_INSERTION)
set best_miss [expr {abs([lindex [dict get [clock_arrivals] all] 0] - $target)}]
set best_masters [lmap buffer $root_buffers { $buffer getMaster }]
set flavours {R L SL}
set combinations [list {}]
foreach buffer $root_buffers {
    set longer {}
    foreach combination $combinations {
        foreach flavour $flavours { lappend longer [concat $combination $flavour] }
    }
    set combinations $longer
}
foreach combination $combinations {
    foreach buffer $root_buffers flavour $combination {
        regsub {_ASAP7_75t_[A-Z]+$} [[$buffer getMaster] getName] "_ASAP7_75t_$flavour" cell
        $buffer swapMaster [[ord::get_db] findMaster $cell]
    }
    set miss [expr {abs([lindex [dict get [clock_arrivals] all] 0] - $target)}]
    if {$miss < $best_miss} {
        set best_miss $miss
        set best_masters [lmap buffer $root_buffers { $buffer getMaster }]
    }
}
foreach buffer $root_buffers master $best_masters {
    $buffer swapMaster $master
    puts "route: root buffer [$buffer getName] [$master getName]"
}
puts [format "route: extracted mean %.1f ps from the target" $best_miss]

save_stage routed
write_verilog -remove_cells $::env(FILL_CELLS) $out/routed.v
# The SPEF names each driver's cell, so it is written again with the flavours.
write_spef $out/routed.spef
report_stage routed extracted

set file $out/routed_clock.txt
set channel [open $file w]
puts $channel "insertion at SS on extracted wires\n[format_arrivals [clock_arrivals]]\n"
close $channel
foreach corner {ss ff} {
    report_clock_latency -corner $corner -digits 1 >> $file
}
puts [exec head -6 $file]
