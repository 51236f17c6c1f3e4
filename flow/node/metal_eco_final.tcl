# Metal-only ECO: database, netlist, parasitics and timing of the spliced layout

source flow/common/setup.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1
define_corners ss ff
foreach lib $::env(LIB_FILES) { read_liberty -corner ss $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner ff $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $out/routed.def
read_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_propagated_clock [all_clocks]

# ASAP7's technology LEF has no antenna rules, so this only confirms that
# nothing is left to repair.
if {[check_antennas]} { error "antenna violations after the ECO" }
check_placement
check_supply_pins

save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} { read_spef -corner $corner $out/final.spef }
file delete $out/eco_timing.txt
eco_timing after
report_stage final extracted
report_power -corner ss > $out/final_power.txt
