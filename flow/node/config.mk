# Node layout settings

# floorplan
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MACRO_ORIENTATIONS = R0 MY
export TILE_CHANNEL = 10
export MACRO_HALO = 1.08
export SRAM_GAP = 1.08
export LOGIC_UTILIZATION = 0.6
export EAST_STRIP_WIDTH = 12
export SRAM_HOLD_STRIP = 5
export CHANNEL_DENSITY = 40
export EAST_REGISTER_REACH = 20

# pins
export PIN_LAYER = M4
export PIN_LAYER_OVER_SRAM = M6
export PIN_LAYER_NORTH_SOUTH = M7
export PIN_STEP_TRACKS = 2
export PIN_GROUP_GAP_TRACKS = 8

# power grid
export PDN_PIN_LAYER = M9
export PDN_TILE_PIN_LAYER = M5
export PDN_STRAP_PITCH = 5.4
export PDN_UPPER_PITCH = 10.8

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.65
export CELL_PAD_IN_SITES = 0
export PASS_THROUGH_ROWS = 6

# scan
export SCAN_CORE_CHAINS = 16
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
