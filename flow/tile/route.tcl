# Tile routing on M2 to M5, fill and the routed netlist

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl

# The tree is built, so the constraints count the port budgets from its
# mean arrival and the clock is propagated.
set ::clock_tree_built 1
open_stage_corners cts
set_propagated_clock [all_clocks]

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

save_stage routed
write_verilog -remove_cells $::env(FILL_CELLS) $out/routed.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner {ss ff} { read_spef -corner $corner $out/routed.spef }
report_stage routed extracted
