# Tile partition at the 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Twice the tile's planned 24,000 cells, because synthesis settings alone move the count by half.
cells = 48000

[limits]
# The 3% static drop per rail is shared: 1% inside the tile, 2% at the node.
ir_drop_pct = 1.0

# Tiles route on M1 to M5; M6 and M7 over them belong to the node.
[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 0.909

# core clock, 1.1 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The outline fixed at RTL freeze, 72.219 um square
[[goal]]
figure = "die_area_um2"
min = 5215
max = 5216
