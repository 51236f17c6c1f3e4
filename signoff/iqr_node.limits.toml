# Node at the 1.1 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# Twice the top's planned 17,000 cells; the tiles are counted at their own level.
cells = 34000

[limits]
# The 3% static drop per rail is shared: 2% at the node, 1% inside each tile.
ir_drop_pct = 2.0

# The top routes on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[timing]
max_delay_ns = 0.909

# core clock, 1.1 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# channel-row input, west
[[timing.port]]
name = ["channel_row_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# chain in (west) and chain out (east)
[[timing.port]]
name = ["chain_in_*", "chain_out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# FFT sample bus passing north to south
[[timing.port]]
name = ["fft_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB4 on pclk
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# other ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# one group, its eight rows folded, every 512 cycles or fewer
[[goal]]
figure = "bench_cycles_per_group"
max = 512

# The outline fixed at RTL freeze, 390.420 x 344.790 um
[[goal]]
figure = "die_area_um2"
min = 134600
max = 134620
