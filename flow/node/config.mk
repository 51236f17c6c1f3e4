# Node layout settings

# floorplan
# The outline is release 1.1's, fixed by coordinates (um). The floorplan
# derives the array and the strips from the tile and SRAM views and stops
# if they no longer give this outline.
export DIE_AREA = 0 0 390.42 344.79
export CORE_AREA = 2.16 2.16 388.26 342.63
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MACRO_ORIENTATIONS = R0 MY
export TILE_CHANNEL = 10
export MACRO_HALO = 1.08
export SRAM_GAP = 1.08
# The top's logic column is frozen with the outline at release 1.1's width,
# set then by 7,644 um2 of synthesized cells at 60%. The floorplan prints
# the utilization that the present netlist gives in it.
export LOGIC_COLUMN_WIDTH = 37.422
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
export PDN_TILE_M6_PITCH = 2.7
export PDN_CORE_M5_PITCH = 1.35
export PDN_CORE_M6_PITCH = 2.7
export PDN_UPPER_PITCH = 10.8
export PDN_TOP_WIDTH = 2.0
export PDN_TOP_PITCH = 7.2

# static drop, typical corner
export SUPPLY_VOLTS = 0.7
export IR_LIMIT_PCT = 2.0
# The SRAMs have no power in their views: 3 mW each is the specification's
# assumption. The tiles draw the power that the tile's sign-off measured on
# its workload (make passes it from that run's report).
export SRAM_POWER_MW = 3.0
export BUMP_PITCH = 30
export BUMP_SIZE = 16

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export SCAN_INPUT_LAYERS = M6-M7
export PASS_THROUGH_LAYERS = M6-M7
export ROUTING_LAYER_ADJUSTMENT = 0.2
export ROUTE_SETUP_MARGIN = 5
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export FILL_CELLS = FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL

# ECO
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# The stall and broadcasts reach each tile pin at least this much later than
# the tile's minimum input delay after the clock at its registers. The ECO's
# estimate reads up to 1.5 ps over flat timing, so 7 ps leaves 5.
export TILE_INPUT_MARGIN = 7
# The node's view of a tile leaves out the on-chip variation of the tile's
# own clock and input buffer behind each pin, which flat timing counts (5.9
# ps at a core scan input's first register). The ECO times the core scan
# inputs this much later than their budget, in every mode that it reads.
export ECO_CONSTRAINTS_TCL = flow/node/eco_constraints.tcl
export TILE_SCAN_SETUP_MARGIN = 8
# Flat timing counts the core's input budgets from the mean arrival over all
# registers, and the tiles' registers came out 5.2 ps (release 2.1) and 9.3
# ps (release 2.2) after the top's, so the ECO times the other core inputs
# this much later too.
export CORE_INPUT_SETUP_MARGIN = 10

# clock tree
# The tile's own insertion (TILE_CLOCK_MIN to TILE_CLOCK_MAX, in ps) is what
# the node's tree allows for behind each tile's clk pin, so that the tiles'
# registers arrive with the top's. The grade's tiles ran 13 ps ahead of the
# top in flat timing with release 1.3's 135 to 153 ps, because their pin
# buffers could not slow the pins enough; with more buffers allowed and 122
# to 140 ps they came out 19 ps behind, so the figures are 141 to 159 ps.
export CLOCK_INSERTION = 595
# The routed tree comes out 27 to 50 ps faster on extracted wires than the
# placement estimate gives, so the root delay aims 30 ps higher, and routing
# picks the flavour of the root buffers on the extracted tree.
export CLOCK_EXTRACTION_OFFSET = 30
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export CLOCK_DELAY_SIZES = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_CELL = BUFx4_ASAP7_75t_R
export SRAM_CLOCK_SIZES = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
export SRAM_CLOCK_CANDIDATES = 3
export SRAM_CLOCK_ROUNDS = 3
export SRAM_CLOCK_DELAY = 25
export SRAM_CLOCK_WIRE = 0.3
export SRAM_CLOCK_REACH = 40
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 60
export TILE_CLOCK_MIN = 141
export TILE_CLOCK_MAX = 159
# A tile pin more than TILE_CLOCK_TOLERANCE ps early gets up to
# TILE_CLOCK_BUFFERS more buffers in front of it.
export TILE_CLOCK_TOLERANCE = 8
export TILE_CLOCK_BUFFERS = 2
export CTS_SETUP_MARGIN = 10
export HOLD_MARGIN = 10

# placement
export PLACE_DENSITY = 0.65
export CELL_PAD_IN_SITES = 0
export PASS_THROUGH_ROWS = 6
export BROADCAST_WIDTH = 12
export BROADCAST_SPAN = 30
export SETUP_MARGIN = 0
export TILE_STALL_BUDGET = 459
export TILE_INPUT_BUDGET = 559

# spare cells
# Groups stand at most SPARE_PITCH um apart in the strips around the array,
# which keeps every top cell outside the channels within about 20 um of one.
# Cells and flavours are those the top uses most.
export SPARE_GROUP = SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R BUFx3_ASAP7_75t_R
export SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LOW = TIELOx1_ASAP7_75t_R
export SPARE_PITCH = 30
export SPARE_REACH = 30
export SPARE_SPACING = 60
export SPARE_SHARE_MIN = 1
export SPARE_SHARE_MAX = 2

# scan
export SCAN_CORE_CHAINS = 16
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
