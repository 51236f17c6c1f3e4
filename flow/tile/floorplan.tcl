# Tile floorplan: outline, rows, taps, pins and scan flops

source flow/common/setup.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl

open_netlist $out/synth.v iqr_tile

# outline, at fixed coordinates
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

# pins
source flow/tile/pins.tcl

# scan flops
swap_scan_flops $::env(SCAN_ENABLE)
tie_clock_gate_tests $::env(SCAN_ENABLE)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

check_supply_pins
save_stage floorplan
