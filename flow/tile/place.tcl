# Tile placement, scan chains and repair on estimated wires

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/common/report.tcl
source flow/common/spares.tcl
source flow/common/gap.tcl

open_stage pdn

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES) \
    -pad_right $::env(CELL_PAD_IN_SITES)

# spare groups over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set spare_occupied [spare_occupancy]
set clock [[$block findBTerm clk] getNet]
set group 0
foreach point [spare_grid $core_box [ord::microns_to_dbu $::env(SPARE_PITCH)]] {
    place_spare_group $group {*}$point $core_box $clock
    incr group
}
report_spares

# Chains follow the placement, so they are cut after it.
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_IN) $::env(SCAN_OUT)

# repair, with a buffer at each port
buffer_ports
estimate_parasitics -placement
repair_design_with_scan_enable $::env(SCAN_ENABLE)
detailed_placement
estimate_parasitics -placement
# the gap that timing repair has to close, with slews and loads repaired
report_gap $out/placed_gap.txt
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement

check_supply_pins
check_macros
check_constraints $out/placed_setup.txt
report_stage placed

# paths through the tile's port budgets
set file $out/placed_ports.txt
report_checks -from [get_ports stall] -format end -group_path_count 3 -digits 1 > $file
report_checks -from [get_ports {command_* rotation_* coefficient_* load_*}] -format end -group_path_count 3 -digits 1 >> $file
report_checks -to [get_ports term_*] -format end -group_path_count 3 -digits 1 >> $file

save_stage placed
write_verilog $out/placed.v
