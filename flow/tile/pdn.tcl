# Tile power grid on M1 to M5, with its supply pins on the M5 straps

source flow/common/setup.tcl
source flow/common/checks.tcl

open_stage floorplan

set_voltage_domain -power VDD -ground VSS

# Rails on M1 and M2 over the cell rows, tied up to M5 straps that run
# north to south. The node's M6 straps cross them above the tile.
define_pdn_grid -name core -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
    -pitch $::env(PDN_STRAP_PITCH) -offset $::env(PDN_STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
save_stage pdn
