# Node ECO on the routed database

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/node/tile_nets.tcl

set ::clock_tree_built 1
open_stage_corners routed
set_propagated_clock [all_clocks]
foreach corner {ss ff} { read_spef -corner $corner $out/routed.spef }
file delete $out/eco_timing.txt

keep_upper_layer_nets eco

# timing before
set work [eco_work [eco_timing before]]
puts "eco: work [expr {[llength $work] ? $work : "none"}]"

# repairs
if {[llength $work]} { eco_repair }
check_macros

save_stage final
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

# timing after, on wires extracted again
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
foreach corner {ss ff} { read_spef -corner $corner $out/final.spef }
eco_timing after
report_stage final extracted
