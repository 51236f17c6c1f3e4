# Tile partition
include = "signoff/iqr_tile.limits.toml"
design = "designs/iqr_tile.json"

[files]
synth = "build/iqr_tile/synth.v"
def = "build/iqr_tile/final.def"
gds = "build/iqr_tile/iqr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqr_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqr_tile.shift.sdc"]

# broadcasts and the other inputs registered at their pins, 0.20 ns inside
[[timing.port]]
name = ["rst", "tile_index*", "command_*", "rotation_*", "coefficient_*", "load_*"]
modes = ["func"]
input_ns = [0.04, 0.709]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# stall, 0.25 ns to the clock gates
[[timing.port]]
name = ["stall"]
modes = ["func"]
input_ns = [0.04, 0.659]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# terms to the gather, 0.15 ns inside
[[timing.port]]
name = ["term_*"]
modes = ["func"]
output_ns = [0.0, 0.759]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The scan ports join only scan paths at the node, so in this mode they get
# the node's budget for its other ports. Scan inputs arrive no earlier than
# 40 ps, from the node's repeaters or the tile's own scan outputs.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.04, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the node's repeaters in scan shift
[[timing.port]]
name = ["rst", "tile_index*", "command_*", "rotation_*", "coefficient_*", "load_*", "stall"]
modes = ["shift"]
input_ns = [0.04, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.04, 4.0]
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL only declares the ports with scan_out tied low"

# Power at 1.1 GHz: release 1.3's 9.60 mW at 1.0 GHz is 10.56 mW for the
# same energy a group, and the grade may add 4% for its faster cells.
[[goal]]
figure = "power_mw"
max = 11.0

# Cell area within 75.5% of the 4,897.8 um2 core.
[[goal]]
figure = "cell_area_um2"
max = 3700

# A metal-only ECO on this base starts from these margins.
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The tile's own bench replays the model's operation streams. Its power is
# that of the regular schedule, the rate at which the node drives it.
[power]
workload = "case=schedule"
