# Node power grid: rails and straps on M1 to M7 under M8 and M9 straps, with the supply pins on M9

source flow/common/setup.tcl
source flow/common/checks.tcl

open_stage floorplan

set_voltage_domain -power VDD -ground VSS

# top logic
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The top's logic draws several watts per mm2, and most of its drop was in
# the rails between straps, so M5 and M6 are four and two times as dense
# here as over the macros.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_CORE_M5_PITCH) \
    -offset [expr {$::env(PDN_CORE_M5_PITCH) / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_CORE_M6_PITCH) \
    -offset [expr {$::env(PDN_CORE_M6_PITCH) / 2}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch $::env(PDN_UPPER_PITCH) -offset 4.32
# M8 and M9 carry nothing else, so they are made as wide as the rules allow
# and closer together. At 1.6 um every 10.8 um they spread a bump's current
# too thinly over the top logic.
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing 1.0 -pitch $::env(PDN_TOP_PITCH) \
    -offset [expr {$::env(PDN_TOP_PITCH) / 2}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing 1.0 -pitch $::env(PDN_TOP_PITCH) \
    -offset [expr {$::env(PDN_TOP_PITCH) / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 arrays put cuts 34 nm apart against a spacing rule of 45 nm,
# and stock V8 arrays fail the layout check, so both get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, whose own grid ends in M5 straps
# Each tile draws its whole current through the vias from these M6 straps to
# its seven M5 pin straps a net, so the straps are twice as dense as over
# the SRAMs.
define_pdn_grid -macro -name tile -cells iqr_tile -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_TILE_M6_PITCH) -offset 1.35
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.288 -pitch $::env(PDN_UPPER_PITCH) -offset 4.32
add_pdn_connect -grid tile -layers [list $::env(PDN_TILE_PIN_LAYER) M6]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

# SRAMs, whose rails lie on M4
define_pdn_grid -macro -name sram -cells fakeram_256x128 -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH) -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage pdn
