# Tile ECO on the routed database

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1
open_stage_corners routed
set_propagated_clock [all_clocks]
foreach corner {ss ff} { read_spef -corner $corner $out/routed.spef }
file delete $out/eco_timing.txt

# timing before
set work [eco_work [eco_timing before]]
puts "eco: work [expr {[llength $work] ? $work : "none"}]"

# repairs
if {[llength $work]} {
    remove_fillers
    global_route -start_incremental
    repair_design_with_scan_enable $::env(SCAN_ENABLE)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)

    # Hold at the scan inputs is checked in func too, so shift mostly has
    # nothing left. What is left is repaired against the shift constraints,
    # which know no functional setup, so setup is repaired again after it.
    read_mode shift
    if {[ends_under min ss $::env(ECO_HOLD_MARGIN)] + [ends_under min ff $::env(ECO_HOLD_MARGIN)]} {
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
        read_mode func
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    } else {
        read_mode func
    }

    detailed_placement
    global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
    detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    if {[check_antennas]} { error "antenna violations after the ECO" }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    check_supply_pins
}

save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

# timing after, on wires extracted again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} { read_spef -corner $corner $out/final.spef }
eco_timing after
report_stage final extracted
