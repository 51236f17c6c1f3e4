# Tile layout settings

# floorplan
# The outline is release 1.1's, fixed by coordinates (um), so that a larger
# netlist cannot move it. CORE_UTILIZATION is the start utilization that
# make check-floorplan expects of the synthesized netlist on this core.
export DIE_AREA = 0 0 72.219 72.219
export CORE_AREA = 1.08 1.08 71.118 71.01
export CORE_UTILIZATION = 58
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MACRO_ORIENTATIONS = R0

# pins
export PIN_LAYER = M4
export PIN_STEP_TRACKS = 2
export PIN_GROUP_GAP_TRACKS = 8

# power grid
export PDN_PIN_LAYER = M5
export PDN_STRAP_WIDTH = 0.12
export PDN_STRAP_SPACING = 0.072
export PDN_STRAP_PITCH = 10.8
export PDN_STRAP_OFFSET = 2.7

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5
export ROUTING_LAYER_ADJUSTMENT = 0.2
export ROUTE_SETUP_MARGIN = 5
export FILL_CELLS = FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL

# ECO
# Hold inside the tile is aimed at 5 ps, since a block's hold can read a few
# ps worse in flat timing at the top than alone.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5

# placement
export PLACE_DENSITY = 0.72
export CELL_PAD_IN_SITES = 0
export PLACE_SETUP_MARGIN = 10

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# With its default clusters the tree builder copied the 113 clock gates 358
# times, about 8 flops a copy. Clusters of up to 32 sinks leave 286 copies.
export CTS_CLUSTER_SIZE = 32
export CLOCK_GATE_MIN_DRIVE = 5
export CTS_SETUP_MARGIN = 10
export HOLD_MARGIN = 2

# spare cells
# One group every SPARE_PITCH um or less each way, so that no cell is more
# than about 10 um from a group. Cells and flavours are those the tile uses
# most: SDFHx1 R is 3,185 of its 3,822 flops.
export SPARE_GROUP = SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R INVx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R BUFx2_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 14
export SPARE_REACH = 20
export SPARE_SHARE_MIN = 1
export SPARE_SHARE_MAX = 2

# scan
export SCAN_CHAINS = 4
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_FLOP_SIZES = SDFH*
