# Node
include = "signoff/iqr_node.limits.toml"
design = "designs/iqr_node.json"

# The tile's views come from its own layout; -D tile_views=DIR points at
# others, and -D layout=DIR at a copy of the node's final DEF and GDS.
[vars]
tile_views = "build/iqr_tile"
layout = "build/iqr_node"

[files]
synth = "build/iqr_node/synth.v"
def = "$layout/final.def"
gds = "$layout/iqr_node.gds"

[[mode]]
name = "func"
sdc = ["constraints/iqr_node.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqr_node.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the RTL only declares the ports"

[[macro]]
name = "iqr_tile"
lef = "$tile_views/iqr_tile.lef"
gds = "$tile_views/iqr_tile.gds"
lib = { slow = "$tile_views/iqr_tile_ss.lib", typical = "$tile_views/iqr_tile_tt.lib", fast = "$tile_views/iqr_tile_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["rtl/model/fakeram_256x128.v"]

# clk and pclk crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset enters only through u_reset_synchronizer, which drives rst and tile_rst"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset enters only through u_apb_registers.u_preset_sync on pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request*"]
reason = "request of the four-phase handshake, from pclk into u_request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.acknowledge*", "u_apb_registers.config_valid*", "u_chain_receiver.framing_error*"]
reason = "acknowledge and the two status bits, from clk into u_pclk_sync on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.snapshot*"]
reason = "the snapshot is held while the request is high, and clk loads it only on take_snapshot, which follows u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_group_counter.groups_sent_gray*"]
reason = "the group count in Gray code, from clk into u_apb_registers.u_group_sync on pclk"

# APB read data above bit 16, which no register fills
[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the widest register, the noise variance, has 17 bits, so the upper read data is always 0"

# APB inputs that the register map never reads
[[allow]]
what = "unread_input"
names = ["apb_pprot[1]", "apb_pprot[2]", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[3]"]
reason = "APB4 signals that the node ignores: protection bits 2 (instruction) and 1 (non-secure) are not read, since only bit 0 (privileged) decides whether a write is taken; addresses are word aligned; and no register has bits above 16"

# The node bench's second stalls seed. The bench holds twelve runs, the
# privilege run among them, so this run stands here with the same files.
[[extra_bench]]
top = "iqr_node_tb"
files = ["tb/row_source.sv", "tb/chain_source.sv", "tb/chain_sink.sv", "tb/apb_master.sv", "tb/pass_through_check.sv", "tb/group_count_check.sv", "tb/iqr_node_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stalls +seed=5"]

# Configuration after either reset. On a first node: the APB reset just
# after rst_n rises, rst_n rising while presetn is low, an APB reset alone
# rewritten from NOISE_VARIANCE, and CHAIN_CREDITS written again after the
# first snapshot for a receiver of two entries. On a first and a last node:
# an APB reset alone shortly before the first chain-out word, whose rewrite
# must not raise the credit count above that receiver's two entries.
[[extra_bench]]
top = "config_reset_tb"
files = ["tb/row_source.sv", "tb/apb_master.sv", "tb/chain_sink.sv", "tb/config_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=case_a +seed=1", "+test=case_b +seed=1", "+test=case_c +seed=1", "+test=credits +seed=1", "+test=credits_apb_reset +seed=1"]

# Unit bench of the group counter and its crossing: random clock ratios and
# a delay of its own on each Gray bit. The last run sends a word every cycle
# until the count wraps.
[[extra_bench]]
top = "group_count_tb"
files = ["tb/apb_master.sv", "tb/group_count_check.sv", "tb/group_count_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4 +wrap"]

# Power at 1.1 GHz: release 1.3's 203.2 mW at 1.0 GHz is 223.5 mW for the
# same energy a group, and the grade may add 4% for its faster cells. The
# top's cell area keeps release 1.1's goal.
[[goal]]
figure = "power_mw"
max = 232

[[goal]]
figure = "cell_area_um2"
max = 10500

# A metal-only ECO on this base starts from these margins.
[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# Bumps on a 30 um chessboard of VDD and VSS sites, 16 um pads; each feeds
# its net's M9 straps under the pad at three points. The points are the
# ones flow/node/ir.tcl writes for the bump plan in flow/node/config.mk.
[power]
sources.VDD = [
    ["M9", 23.160, 16.395], ["M9", 23.160, 22.395], ["M9", 23.160, 27.395], ["M9", 15.960, 16.395],
    ["M9", 15.960, 22.395], ["M9", 15.960, 27.395], ["M9", 8.760, 16.395], ["M9", 8.760, 22.395],
    ["M9", 8.760, 27.395], ["M9", 23.160, 76.395], ["M9", 23.160, 82.395], ["M9", 23.160, 87.395],
    ["M9", 15.960, 76.395], ["M9", 15.960, 82.395], ["M9", 15.960, 87.395], ["M9", 8.760, 76.395],
    ["M9", 8.760, 82.395], ["M9", 8.760, 87.395], ["M9", 23.160, 136.395], ["M9", 23.160, 142.395],
    ["M9", 23.160, 147.395], ["M9", 15.960, 136.395], ["M9", 15.960, 142.395], ["M9", 15.960, 147.395],
    ["M9", 8.760, 136.395], ["M9", 8.760, 142.395], ["M9", 8.760, 147.395], ["M9", 23.160, 196.395],
    ["M9", 23.160, 202.395], ["M9", 23.160, 207.395], ["M9", 15.960, 196.395], ["M9", 15.960, 202.395],
    ["M9", 15.960, 207.395], ["M9", 8.760, 196.395], ["M9", 8.760, 202.395], ["M9", 8.760, 207.395],
    ["M9", 23.160, 256.395], ["M9", 23.160, 262.395], ["M9", 23.160, 267.395], ["M9", 15.960, 256.395],
    ["M9", 15.960, 262.395], ["M9", 15.960, 267.395], ["M9", 8.760, 256.395], ["M9", 8.760, 262.395],
    ["M9", 8.760, 267.395], ["M9", 23.160, 316.395], ["M9", 23.160, 322.395], ["M9", 23.160, 327.395],
    ["M9", 15.960, 316.395], ["M9", 15.960, 322.395], ["M9", 15.960, 327.395], ["M9", 8.760, 316.395],
    ["M9", 8.760, 322.395], ["M9", 8.760, 327.395], ["M9", 51.960, 46.395], ["M9", 51.960, 52.395],
    ["M9", 51.960, 57.395], ["M9", 44.760, 46.395], ["M9", 44.760, 52.395], ["M9", 44.760, 57.395],
    ["M9", 37.560, 46.395], ["M9", 37.560, 52.395], ["M9", 37.560, 57.395], ["M9", 51.960, 106.395],
    ["M9", 51.960, 112.395], ["M9", 51.960, 117.395], ["M9", 44.760, 106.395], ["M9", 44.760, 112.395],
    ["M9", 44.760, 117.395], ["M9", 37.560, 106.395], ["M9", 37.560, 112.395], ["M9", 37.560, 117.395],
    ["M9", 51.960, 166.395], ["M9", 51.960, 172.395], ["M9", 51.960, 177.395], ["M9", 44.760, 166.395],
    ["M9", 44.760, 172.395], ["M9", 44.760, 177.395], ["M9", 37.560, 166.395], ["M9", 37.560, 172.395],
    ["M9", 37.560, 177.395], ["M9", 51.960, 226.395], ["M9", 51.960, 232.395], ["M9", 51.960, 237.395],
    ["M9", 44.760, 226.395], ["M9", 44.760, 232.395], ["M9", 44.760, 237.395], ["M9", 37.560, 226.395],
    ["M9", 37.560, 232.395], ["M9", 37.560, 237.395], ["M9", 51.960, 286.395], ["M9", 51.960, 292.395],
    ["M9", 51.960, 297.395], ["M9", 44.760, 286.395], ["M9", 44.760, 292.395], ["M9", 44.760, 297.395],
    ["M9", 37.560, 286.395], ["M9", 37.560, 292.395], ["M9", 37.560, 297.395], ["M9", 80.760, 16.395],
    ["M9", 80.760, 22.395], ["M9", 80.760, 27.395], ["M9", 73.560, 16.395], ["M9", 73.560, 22.395],
    ["M9", 73.560, 27.395], ["M9", 80.760, 76.395], ["M9", 80.760, 82.395], ["M9", 80.760, 87.395],
    ["M9", 73.560, 76.395], ["M9", 73.560, 82.395], ["M9", 73.560, 87.395], ["M9", 80.760, 136.395],
    ["M9", 80.760, 142.395], ["M9", 80.760, 147.395], ["M9", 73.560, 136.395], ["M9", 73.560, 142.395],
    ["M9", 73.560, 147.395], ["M9", 80.760, 196.395], ["M9", 80.760, 202.395], ["M9", 80.760, 207.395],
    ["M9", 73.560, 196.395], ["M9", 73.560, 202.395], ["M9", 73.560, 207.395], ["M9", 80.760, 256.395],
    ["M9", 80.760, 262.395], ["M9", 80.760, 267.395], ["M9", 73.560, 256.395], ["M9", 73.560, 262.395],
    ["M9", 73.560, 267.395], ["M9", 80.760, 316.395], ["M9", 80.760, 322.395], ["M9", 80.760, 327.395],
    ["M9", 73.560, 316.395], ["M9", 73.560, 322.395], ["M9", 73.560, 327.395], ["M9", 109.560, 46.395],
    ["M9", 109.560, 52.395], ["M9", 109.560, 57.395], ["M9", 102.360, 46.395], ["M9", 102.360, 52.395],
    ["M9", 102.360, 57.395], ["M9", 109.560, 106.395], ["M9", 109.560, 112.395], ["M9", 109.560, 117.395],
    ["M9", 102.360, 106.395], ["M9", 102.360, 112.395], ["M9", 102.360, 117.395], ["M9", 109.560, 166.395],
    ["M9", 109.560, 172.395], ["M9", 109.560, 177.395], ["M9", 102.360, 166.395], ["M9", 102.360, 172.395],
    ["M9", 102.360, 177.395], ["M9", 109.560, 226.395], ["M9", 109.560, 232.395], ["M9", 109.560, 237.395],
    ["M9", 102.360, 226.395], ["M9", 102.360, 232.395], ["M9", 102.360, 237.395], ["M9", 109.560, 286.395],
    ["M9", 109.560, 292.395], ["M9", 109.560, 297.395], ["M9", 102.360, 286.395], ["M9", 102.360, 292.395],
    ["M9", 102.360, 297.395], ["M9", 138.360, 16.395], ["M9", 138.360, 22.395], ["M9", 138.360, 27.395],
    ["M9", 131.160, 16.395], ["M9", 131.160, 22.395], ["M9", 131.160, 27.395], ["M9", 138.360, 76.395],
    ["M9", 138.360, 82.395], ["M9", 138.360, 87.395], ["M9", 131.160, 76.395], ["M9", 131.160, 82.395],
    ["M9", 131.160, 87.395], ["M9", 138.360, 136.395], ["M9", 138.360, 142.395], ["M9", 138.360, 147.395],
    ["M9", 131.160, 136.395], ["M9", 131.160, 142.395], ["M9", 131.160, 147.395], ["M9", 138.360, 196.395],
    ["M9", 138.360, 202.395], ["M9", 138.360, 207.395], ["M9", 131.160, 196.395], ["M9", 131.160, 202.395],
    ["M9", 131.160, 207.395], ["M9", 138.360, 256.395], ["M9", 138.360, 262.395], ["M9", 138.360, 267.395],
    ["M9", 131.160, 256.395], ["M9", 131.160, 262.395], ["M9", 131.160, 267.395], ["M9", 138.360, 316.395],
    ["M9", 138.360, 322.395], ["M9", 138.360, 327.395], ["M9", 131.160, 316.395], ["M9", 131.160, 322.395],
    ["M9", 131.160, 327.395], ["M9", 167.160, 46.395], ["M9", 167.160, 52.395], ["M9", 167.160, 57.395],
    ["M9", 159.960, 46.395], ["M9", 159.960, 52.395], ["M9", 159.960, 57.395], ["M9", 167.160, 106.395],
    ["M9", 167.160, 112.395], ["M9", 167.160, 117.395], ["M9", 159.960, 106.395], ["M9", 159.960, 112.395],
    ["M9", 159.960, 117.395], ["M9", 167.160, 166.395], ["M9", 167.160, 172.395], ["M9", 167.160, 177.395],
    ["M9", 159.960, 166.395], ["M9", 159.960, 172.395], ["M9", 159.960, 177.395], ["M9", 167.160, 226.395],
    ["M9", 167.160, 232.395], ["M9", 167.160, 237.395], ["M9", 159.960, 226.395], ["M9", 159.960, 232.395],
    ["M9", 159.960, 237.395], ["M9", 167.160, 286.395], ["M9", 167.160, 292.395], ["M9", 167.160, 297.395],
    ["M9", 159.960, 286.395], ["M9", 159.960, 292.395], ["M9", 159.960, 297.395], ["M9", 203.160, 16.395],
    ["M9", 203.160, 22.395], ["M9", 203.160, 27.395], ["M9", 195.960, 16.395], ["M9", 195.960, 22.395],
    ["M9", 195.960, 27.395], ["M9", 188.760, 16.395], ["M9", 188.760, 22.395], ["M9", 188.760, 27.395],
    ["M9", 203.160, 76.395], ["M9", 203.160, 82.395], ["M9", 203.160, 87.395], ["M9", 195.960, 76.395],
    ["M9", 195.960, 82.395], ["M9", 195.960, 87.395], ["M9", 188.760, 76.395], ["M9", 188.760, 82.395],
    ["M9", 188.760, 87.395], ["M9", 203.160, 136.395], ["M9", 203.160, 142.395], ["M9", 203.160, 147.395],
    ["M9", 195.960, 136.395], ["M9", 195.960, 142.395], ["M9", 195.960, 147.395], ["M9", 188.760, 136.395],
    ["M9", 188.760, 142.395], ["M9", 188.760, 147.395], ["M9", 203.160, 196.395], ["M9", 203.160, 202.395],
    ["M9", 203.160, 207.395], ["M9", 195.960, 196.395], ["M9", 195.960, 202.395], ["M9", 195.960, 207.395],
    ["M9", 188.760, 196.395], ["M9", 188.760, 202.395], ["M9", 188.760, 207.395], ["M9", 203.160, 256.395],
    ["M9", 203.160, 262.395], ["M9", 203.160, 267.395], ["M9", 195.960, 256.395], ["M9", 195.960, 262.395],
    ["M9", 195.960, 267.395], ["M9", 188.760, 256.395], ["M9", 188.760, 262.395], ["M9", 188.760, 267.395],
    ["M9", 203.160, 316.395], ["M9", 203.160, 322.395], ["M9", 203.160, 327.395], ["M9", 195.960, 316.395],
    ["M9", 195.960, 322.395], ["M9", 195.960, 327.395], ["M9", 188.760, 316.395], ["M9", 188.760, 322.395],
    ["M9", 188.760, 327.395], ["M9", 231.960, 46.395], ["M9", 231.960, 52.395], ["M9", 231.960, 57.395],
    ["M9", 224.760, 46.395], ["M9", 224.760, 52.395], ["M9", 224.760, 57.395], ["M9", 217.560, 46.395],
    ["M9", 217.560, 52.395], ["M9", 217.560, 57.395], ["M9", 231.960, 106.395], ["M9", 231.960, 112.395],
    ["M9", 231.960, 117.395], ["M9", 224.760, 106.395], ["M9", 224.760, 112.395], ["M9", 224.760, 117.395],
    ["M9", 217.560, 106.395], ["M9", 217.560, 112.395], ["M9", 217.560, 117.395], ["M9", 231.960, 166.395],
    ["M9", 231.960, 172.395], ["M9", 231.960, 177.395], ["M9", 224.760, 166.395], ["M9", 224.760, 172.395],
    ["M9", 224.760, 177.395], ["M9", 217.560, 166.395], ["M9", 217.560, 172.395], ["M9", 217.560, 177.395],
    ["M9", 231.960, 226.395], ["M9", 231.960, 232.395], ["M9", 231.960, 237.395], ["M9", 224.760, 226.395],
    ["M9", 224.760, 232.395], ["M9", 224.760, 237.395], ["M9", 217.560, 226.395], ["M9", 217.560, 232.395],
    ["M9", 217.560, 237.395], ["M9", 231.960, 286.395], ["M9", 231.960, 292.395], ["M9", 231.960, 297.395],
    ["M9", 224.760, 286.395], ["M9", 224.760, 292.395], ["M9", 224.760, 297.395], ["M9", 217.560, 286.395],
    ["M9", 217.560, 292.395], ["M9", 217.560, 297.395], ["M9", 260.760, 16.395], ["M9", 260.760, 22.395],
    ["M9", 260.760, 27.395], ["M9", 253.560, 16.395], ["M9", 253.560, 22.395], ["M9", 253.560, 27.395],
    ["M9", 260.760, 76.395], ["M9", 260.760, 82.395], ["M9", 260.760, 87.395], ["M9", 253.560, 76.395],
    ["M9", 253.560, 82.395], ["M9", 253.560, 87.395], ["M9", 260.760, 136.395], ["M9", 260.760, 142.395],
    ["M9", 260.760, 147.395], ["M9", 253.560, 136.395], ["M9", 253.560, 142.395], ["M9", 253.560, 147.395],
    ["M9", 260.760, 196.395], ["M9", 260.760, 202.395], ["M9", 260.760, 207.395], ["M9", 253.560, 196.395],
    ["M9", 253.560, 202.395], ["M9", 253.560, 207.395], ["M9", 260.760, 256.395], ["M9", 260.760, 262.395],
    ["M9", 260.760, 267.395], ["M9", 253.560, 256.395], ["M9", 253.560, 262.395], ["M9", 253.560, 267.395],
    ["M9", 260.760, 316.395], ["M9", 260.760, 322.395], ["M9", 260.760, 327.395], ["M9", 253.560, 316.395],
    ["M9", 253.560, 322.395], ["M9", 253.560, 327.395], ["M9", 289.560, 46.395], ["M9", 289.560, 52.395],
    ["M9", 289.560, 57.395], ["M9", 282.360, 46.395], ["M9", 282.360, 52.395], ["M9", 282.360, 57.395],
    ["M9", 289.560, 106.395], ["M9", 289.560, 112.395], ["M9", 289.560, 117.395], ["M9", 282.360, 106.395],
    ["M9", 282.360, 112.395], ["M9", 282.360, 117.395], ["M9", 289.560, 166.395], ["M9", 289.560, 172.395],
    ["M9", 289.560, 177.395], ["M9", 282.360, 166.395], ["M9", 282.360, 172.395], ["M9", 282.360, 177.395],
    ["M9", 289.560, 226.395], ["M9", 289.560, 232.395], ["M9", 289.560, 237.395], ["M9", 282.360, 226.395],
    ["M9", 282.360, 232.395], ["M9", 282.360, 237.395], ["M9", 289.560, 286.395], ["M9", 289.560, 292.395],
    ["M9", 289.560, 297.395], ["M9", 282.360, 286.395], ["M9", 282.360, 292.395], ["M9", 282.360, 297.395],
    ["M9", 318.360, 16.395], ["M9", 318.360, 22.395], ["M9", 318.360, 27.395], ["M9", 311.160, 16.395],
    ["M9", 311.160, 22.395], ["M9", 311.160, 27.395], ["M9", 318.360, 76.395], ["M9", 318.360, 82.395],
    ["M9", 318.360, 87.395], ["M9", 311.160, 76.395], ["M9", 311.160, 82.395], ["M9", 311.160, 87.395],
    ["M9", 318.360, 136.395], ["M9", 318.360, 142.395], ["M9", 318.360, 147.395], ["M9", 311.160, 136.395],
    ["M9", 311.160, 142.395], ["M9", 311.160, 147.395], ["M9", 318.360, 196.395], ["M9", 318.360, 202.395],
    ["M9", 318.360, 207.395], ["M9", 311.160, 196.395], ["M9", 311.160, 202.395], ["M9", 311.160, 207.395],
    ["M9", 318.360, 256.395], ["M9", 318.360, 262.395], ["M9", 318.360, 267.395], ["M9", 311.160, 256.395],
    ["M9", 311.160, 262.395], ["M9", 311.160, 267.395], ["M9", 318.360, 316.395], ["M9", 318.360, 322.395],
    ["M9", 318.360, 327.395], ["M9", 311.160, 316.395], ["M9", 311.160, 322.395], ["M9", 311.160, 327.395],
    ["M9", 347.160, 46.395], ["M9", 347.160, 52.395], ["M9", 347.160, 57.395], ["M9", 339.960, 46.395],
    ["M9", 339.960, 52.395], ["M9", 339.960, 57.395], ["M9", 347.160, 106.395], ["M9", 347.160, 112.395],
    ["M9", 347.160, 117.395], ["M9", 339.960, 106.395], ["M9", 339.960, 112.395], ["M9", 339.960, 117.395],
    ["M9", 347.160, 166.395], ["M9", 347.160, 172.395], ["M9", 347.160, 177.395], ["M9", 339.960, 166.395],
    ["M9", 339.960, 172.395], ["M9", 339.960, 177.395], ["M9", 347.160, 226.395], ["M9", 347.160, 232.395],
    ["M9", 347.160, 237.395], ["M9", 339.960, 226.395], ["M9", 339.960, 232.395], ["M9", 339.960, 237.395],
    ["M9", 347.160, 286.395], ["M9", 347.160, 292.395], ["M9", 347.160, 297.395], ["M9", 339.960, 286.395],
    ["M9", 339.960, 292.395], ["M9", 339.960, 297.395], ["M9", 383.160, 16.395], ["M9", 383.160, 22.395],
    ["M9", 383.160, 27.395], ["M9", 375.960, 16.395], ["M9", 375.960, 22.395], ["M9", 375.960, 27.395],
    ["M9", 368.760, 16.395], ["M9", 368.760, 22.395], ["M9", 368.760, 27.395], ["M9", 383.160, 76.395],
    ["M9", 383.160, 82.395], ["M9", 383.160, 87.395], ["M9", 375.960, 76.395], ["M9", 375.960, 82.395],
    ["M9", 375.960, 87.395], ["M9", 368.760, 76.395], ["M9", 368.760, 82.395], ["M9", 368.760, 87.395],
    ["M9", 383.160, 136.395], ["M9", 383.160, 142.395], ["M9", 383.160, 147.395], ["M9", 375.960, 136.395],
    ["M9", 375.960, 142.395], ["M9", 375.960, 147.395], ["M9", 368.760, 136.395], ["M9", 368.760, 142.395],
    ["M9", 368.760, 147.395], ["M9", 383.160, 196.395], ["M9", 383.160, 202.395], ["M9", 383.160, 207.395],
    ["M9", 375.960, 196.395], ["M9", 375.960, 202.395], ["M9", 375.960, 207.395], ["M9", 368.760, 196.395],
    ["M9", 368.760, 202.395], ["M9", 368.760, 207.395], ["M9", 383.160, 256.395], ["M9", 383.160, 262.395],
    ["M9", 383.160, 267.395], ["M9", 375.960, 256.395], ["M9", 375.960, 262.395], ["M9", 375.960, 267.395],
    ["M9", 368.760, 256.395], ["M9", 368.760, 262.395], ["M9", 368.760, 267.395], ["M9", 383.160, 316.395],
    ["M9", 383.160, 322.395], ["M9", 383.160, 327.395], ["M9", 375.960, 316.395], ["M9", 375.960, 322.395],
    ["M9", 375.960, 327.395], ["M9", 368.760, 316.395], ["M9", 368.760, 322.395], ["M9", 368.760, 327.395],
]
sources.VSS = [
    ["M9", 20.160, 46.395], ["M9", 20.160, 52.395], ["M9", 20.160, 57.395], ["M9", 12.960, 46.395],
    ["M9", 12.960, 52.395], ["M9", 12.960, 57.395], ["M9", 20.160, 106.395], ["M9", 20.160, 112.395],
    ["M9", 20.160, 117.395], ["M9", 12.960, 106.395], ["M9", 12.960, 112.395], ["M9", 12.960, 117.395],
    ["M9", 20.160, 166.395], ["M9", 20.160, 172.395], ["M9", 20.160, 177.395], ["M9", 12.960, 166.395],
    ["M9", 12.960, 172.395], ["M9", 12.960, 177.395], ["M9", 20.160, 226.395], ["M9", 20.160, 232.395],
    ["M9", 20.160, 237.395], ["M9", 12.960, 226.395], ["M9", 12.960, 232.395], ["M9", 12.960, 237.395],
    ["M9", 20.160, 286.395], ["M9", 20.160, 292.395], ["M9", 20.160, 297.395], ["M9", 12.960, 286.395],
    ["M9", 12.960, 292.395], ["M9", 12.960, 297.395], ["M9", 48.960, 16.395], ["M9", 48.960, 22.395],
    ["M9", 48.960, 27.395], ["M9", 41.760, 16.395], ["M9", 41.760, 22.395], ["M9", 41.760, 27.395],
    ["M9", 48.960, 76.395], ["M9", 48.960, 82.395], ["M9", 48.960, 87.395], ["M9", 41.760, 76.395],
    ["M9", 41.760, 82.395], ["M9", 41.760, 87.395], ["M9", 48.960, 136.395], ["M9", 48.960, 142.395],
    ["M9", 48.960, 147.395], ["M9", 41.760, 136.395], ["M9", 41.760, 142.395], ["M9", 41.760, 147.395],
    ["M9", 48.960, 196.395], ["M9", 48.960, 202.395], ["M9", 48.960, 207.395], ["M9", 41.760, 196.395],
    ["M9", 41.760, 202.395], ["M9", 41.760, 207.395], ["M9", 48.960, 256.395], ["M9", 48.960, 262.395],
    ["M9", 48.960, 267.395], ["M9", 41.760, 256.395], ["M9", 41.760, 262.395], ["M9", 41.760, 267.395],
    ["M9", 48.960, 316.395], ["M9", 48.960, 322.395], ["M9", 48.960, 327.395], ["M9", 41.760, 316.395],
    ["M9", 41.760, 322.395], ["M9", 41.760, 327.395], ["M9", 77.760, 46.395], ["M9", 77.760, 52.395],
    ["M9", 77.760, 57.395], ["M9", 70.560, 46.395], ["M9", 70.560, 52.395], ["M9", 70.560, 57.395],
    ["M9", 77.760, 106.395], ["M9", 77.760, 112.395], ["M9", 77.760, 117.395], ["M9", 70.560, 106.395],
    ["M9", 70.560, 112.395], ["M9", 70.560, 117.395], ["M9", 77.760, 166.395], ["M9", 77.760, 172.395],
    ["M9", 77.760, 177.395], ["M9", 70.560, 166.395], ["M9", 70.560, 172.395], ["M9", 70.560, 177.395],
    ["M9", 77.760, 226.395], ["M9", 77.760, 232.395], ["M9", 77.760, 237.395], ["M9", 70.560, 226.395],
    ["M9", 70.560, 232.395], ["M9", 70.560, 237.395], ["M9", 77.760, 286.395], ["M9", 77.760, 292.395],
    ["M9", 77.760, 297.395], ["M9", 70.560, 286.395], ["M9", 70.560, 292.395], ["M9", 70.560, 297.395],
    ["M9", 106.560, 16.395], ["M9", 106.560, 22.395], ["M9", 106.560, 27.395], ["M9", 99.360, 16.395],
    ["M9", 99.360, 22.395], ["M9", 99.360, 27.395], ["M9", 106.560, 76.395], ["M9", 106.560, 82.395],
    ["M9", 106.560, 87.395], ["M9", 99.360, 76.395], ["M9", 99.360, 82.395], ["M9", 99.360, 87.395],
    ["M9", 106.560, 136.395], ["M9", 106.560, 142.395], ["M9", 106.560, 147.395], ["M9", 99.360, 136.395],
    ["M9", 99.360, 142.395], ["M9", 99.360, 147.395], ["M9", 106.560, 196.395], ["M9", 106.560, 202.395],
    ["M9", 106.560, 207.395], ["M9", 99.360, 196.395], ["M9", 99.360, 202.395], ["M9", 99.360, 207.395],
    ["M9", 106.560, 256.395], ["M9", 106.560, 262.395], ["M9", 106.560, 267.395], ["M9", 99.360, 256.395],
    ["M9", 99.360, 262.395], ["M9", 99.360, 267.395], ["M9", 106.560, 316.395], ["M9", 106.560, 322.395],
    ["M9", 106.560, 327.395], ["M9", 99.360, 316.395], ["M9", 99.360, 322.395], ["M9", 99.360, 327.395],
    ["M9", 142.560, 46.395], ["M9", 142.560, 52.395], ["M9", 142.560, 57.395], ["M9", 135.360, 46.395],
    ["M9", 135.360, 52.395], ["M9", 135.360, 57.395], ["M9", 128.160, 46.395], ["M9", 128.160, 52.395],
    ["M9", 128.160, 57.395], ["M9", 142.560, 106.395], ["M9", 142.560, 112.395], ["M9", 142.560, 117.395],
    ["M9", 135.360, 106.395], ["M9", 135.360, 112.395], ["M9", 135.360, 117.395], ["M9", 128.160, 106.395],
    ["M9", 128.160, 112.395], ["M9", 128.160, 117.395], ["M9", 142.560, 166.395], ["M9", 142.560, 172.395],
    ["M9", 142.560, 177.395], ["M9", 135.360, 166.395], ["M9", 135.360, 172.395], ["M9", 135.360, 177.395],
    ["M9", 128.160, 166.395], ["M9", 128.160, 172.395], ["M9", 128.160, 177.395], ["M9", 142.560, 226.395],
    ["M9", 142.560, 232.395], ["M9", 142.560, 237.395], ["M9", 135.360, 226.395], ["M9", 135.360, 232.395],
    ["M9", 135.360, 237.395], ["M9", 128.160, 226.395], ["M9", 128.160, 232.395], ["M9", 128.160, 237.395],
    ["M9", 142.560, 286.395], ["M9", 142.560, 292.395], ["M9", 142.560, 297.395], ["M9", 135.360, 286.395],
    ["M9", 135.360, 292.395], ["M9", 135.360, 297.395], ["M9", 128.160, 286.395], ["M9", 128.160, 292.395],
    ["M9", 128.160, 297.395], ["M9", 171.360, 16.395], ["M9", 171.360, 22.395], ["M9", 171.360, 27.395],
    ["M9", 164.160, 16.395], ["M9", 164.160, 22.395], ["M9", 164.160, 27.395], ["M9", 171.360, 76.395],
    ["M9", 171.360, 82.395], ["M9", 171.360, 87.395], ["M9", 164.160, 76.395], ["M9", 164.160, 82.395],
    ["M9", 164.160, 87.395], ["M9", 171.360, 136.395], ["M9", 171.360, 142.395], ["M9", 171.360, 147.395],
    ["M9", 164.160, 136.395], ["M9", 164.160, 142.395], ["M9", 164.160, 147.395], ["M9", 171.360, 196.395],
    ["M9", 171.360, 202.395], ["M9", 171.360, 207.395], ["M9", 164.160, 196.395], ["M9", 164.160, 202.395],
    ["M9", 164.160, 207.395], ["M9", 171.360, 256.395], ["M9", 171.360, 262.395], ["M9", 171.360, 267.395],
    ["M9", 164.160, 256.395], ["M9", 164.160, 262.395], ["M9", 164.160, 267.395], ["M9", 171.360, 316.395],
    ["M9", 171.360, 322.395], ["M9", 171.360, 327.395], ["M9", 164.160, 316.395], ["M9", 164.160, 322.395],
    ["M9", 164.160, 327.395], ["M9", 200.160, 46.395], ["M9", 200.160, 52.395], ["M9", 200.160, 57.395],
    ["M9", 192.960, 46.395], ["M9", 192.960, 52.395], ["M9", 192.960, 57.395], ["M9", 200.160, 106.395],
    ["M9", 200.160, 112.395], ["M9", 200.160, 117.395], ["M9", 192.960, 106.395], ["M9", 192.960, 112.395],
    ["M9", 192.960, 117.395], ["M9", 200.160, 166.395], ["M9", 200.160, 172.395], ["M9", 200.160, 177.395],
    ["M9", 192.960, 166.395], ["M9", 192.960, 172.395], ["M9", 192.960, 177.395], ["M9", 200.160, 226.395],
    ["M9", 200.160, 232.395], ["M9", 200.160, 237.395], ["M9", 192.960, 226.395], ["M9", 192.960, 232.395],
    ["M9", 192.960, 237.395], ["M9", 200.160, 286.395], ["M9", 200.160, 292.395], ["M9", 200.160, 297.395],
    ["M9", 192.960, 286.395], ["M9", 192.960, 292.395], ["M9", 192.960, 297.395], ["M9", 228.960, 16.395],
    ["M9", 228.960, 22.395], ["M9", 228.960, 27.395], ["M9", 221.760, 16.395], ["M9", 221.760, 22.395],
    ["M9", 221.760, 27.395], ["M9", 228.960, 76.395], ["M9", 228.960, 82.395], ["M9", 228.960, 87.395],
    ["M9", 221.760, 76.395], ["M9", 221.760, 82.395], ["M9", 221.760, 87.395], ["M9", 228.960, 136.395],
    ["M9", 228.960, 142.395], ["M9", 228.960, 147.395], ["M9", 221.760, 136.395], ["M9", 221.760, 142.395],
    ["M9", 221.760, 147.395], ["M9", 228.960, 196.395], ["M9", 228.960, 202.395], ["M9", 228.960, 207.395],
    ["M9", 221.760, 196.395], ["M9", 221.760, 202.395], ["M9", 221.760, 207.395], ["M9", 228.960, 256.395],
    ["M9", 228.960, 262.395], ["M9", 228.960, 267.395], ["M9", 221.760, 256.395], ["M9", 221.760, 262.395],
    ["M9", 221.760, 267.395], ["M9", 228.960, 316.395], ["M9", 228.960, 322.395], ["M9", 228.960, 327.395],
    ["M9", 221.760, 316.395], ["M9", 221.760, 322.395], ["M9", 221.760, 327.395], ["M9", 257.760, 46.395],
    ["M9", 257.760, 52.395], ["M9", 257.760, 57.395], ["M9", 250.560, 46.395], ["M9", 250.560, 52.395],
    ["M9", 250.560, 57.395], ["M9", 257.760, 106.395], ["M9", 257.760, 112.395], ["M9", 257.760, 117.395],
    ["M9", 250.560, 106.395], ["M9", 250.560, 112.395], ["M9", 250.560, 117.395], ["M9", 257.760, 166.395],
    ["M9", 257.760, 172.395], ["M9", 257.760, 177.395], ["M9", 250.560, 166.395], ["M9", 250.560, 172.395],
    ["M9", 250.560, 177.395], ["M9", 257.760, 226.395], ["M9", 257.760, 232.395], ["M9", 257.760, 237.395],
    ["M9", 250.560, 226.395], ["M9", 250.560, 232.395], ["M9", 250.560, 237.395], ["M9", 257.760, 286.395],
    ["M9", 257.760, 292.395], ["M9", 257.760, 297.395], ["M9", 250.560, 286.395], ["M9", 250.560, 292.395],
    ["M9", 250.560, 297.395], ["M9", 286.560, 16.395], ["M9", 286.560, 22.395], ["M9", 286.560, 27.395],
    ["M9", 279.360, 16.395], ["M9", 279.360, 22.395], ["M9", 279.360, 27.395], ["M9", 286.560, 76.395],
    ["M9", 286.560, 82.395], ["M9", 286.560, 87.395], ["M9", 279.360, 76.395], ["M9", 279.360, 82.395],
    ["M9", 279.360, 87.395], ["M9", 286.560, 136.395], ["M9", 286.560, 142.395], ["M9", 286.560, 147.395],
    ["M9", 279.360, 136.395], ["M9", 279.360, 142.395], ["M9", 279.360, 147.395], ["M9", 286.560, 196.395],
    ["M9", 286.560, 202.395], ["M9", 286.560, 207.395], ["M9", 279.360, 196.395], ["M9", 279.360, 202.395],
    ["M9", 279.360, 207.395], ["M9", 286.560, 256.395], ["M9", 286.560, 262.395], ["M9", 286.560, 267.395],
    ["M9", 279.360, 256.395], ["M9", 279.360, 262.395], ["M9", 279.360, 267.395], ["M9", 286.560, 316.395],
    ["M9", 286.560, 322.395], ["M9", 286.560, 327.395], ["M9", 279.360, 316.395], ["M9", 279.360, 322.395],
    ["M9", 279.360, 327.395], ["M9", 322.560, 46.395], ["M9", 322.560, 52.395], ["M9", 322.560, 57.395],
    ["M9", 315.360, 46.395], ["M9", 315.360, 52.395], ["M9", 315.360, 57.395], ["M9", 308.160, 46.395],
    ["M9", 308.160, 52.395], ["M9", 308.160, 57.395], ["M9", 322.560, 106.395], ["M9", 322.560, 112.395],
    ["M9", 322.560, 117.395], ["M9", 315.360, 106.395], ["M9", 315.360, 112.395], ["M9", 315.360, 117.395],
    ["M9", 308.160, 106.395], ["M9", 308.160, 112.395], ["M9", 308.160, 117.395], ["M9", 322.560, 166.395],
    ["M9", 322.560, 172.395], ["M9", 322.560, 177.395], ["M9", 315.360, 166.395], ["M9", 315.360, 172.395],
    ["M9", 315.360, 177.395], ["M9", 308.160, 166.395], ["M9", 308.160, 172.395], ["M9", 308.160, 177.395],
    ["M9", 322.560, 226.395], ["M9", 322.560, 232.395], ["M9", 322.560, 237.395], ["M9", 315.360, 226.395],
    ["M9", 315.360, 232.395], ["M9", 315.360, 237.395], ["M9", 308.160, 226.395], ["M9", 308.160, 232.395],
    ["M9", 308.160, 237.395], ["M9", 322.560, 286.395], ["M9", 322.560, 292.395], ["M9", 322.560, 297.395],
    ["M9", 315.360, 286.395], ["M9", 315.360, 292.395], ["M9", 315.360, 297.395], ["M9", 308.160, 286.395],
    ["M9", 308.160, 292.395], ["M9", 308.160, 297.395], ["M9", 351.360, 16.395], ["M9", 351.360, 22.395],
    ["M9", 351.360, 27.395], ["M9", 344.160, 16.395], ["M9", 344.160, 22.395], ["M9", 344.160, 27.395],
    ["M9", 351.360, 76.395], ["M9", 351.360, 82.395], ["M9", 351.360, 87.395], ["M9", 344.160, 76.395],
    ["M9", 344.160, 82.395], ["M9", 344.160, 87.395], ["M9", 351.360, 136.395], ["M9", 351.360, 142.395],
    ["M9", 351.360, 147.395], ["M9", 344.160, 136.395], ["M9", 344.160, 142.395], ["M9", 344.160, 147.395],
    ["M9", 351.360, 196.395], ["M9", 351.360, 202.395], ["M9", 351.360, 207.395], ["M9", 344.160, 196.395],
    ["M9", 344.160, 202.395], ["M9", 344.160, 207.395], ["M9", 351.360, 256.395], ["M9", 351.360, 262.395],
    ["M9", 351.360, 267.395], ["M9", 344.160, 256.395], ["M9", 344.160, 262.395], ["M9", 344.160, 267.395],
    ["M9", 351.360, 316.395], ["M9", 351.360, 322.395], ["M9", 351.360, 327.395], ["M9", 344.160, 316.395],
    ["M9", 344.160, 322.395], ["M9", 344.160, 327.395], ["M9", 380.160, 46.395], ["M9", 380.160, 52.395],
    ["M9", 380.160, 57.395], ["M9", 372.960, 46.395], ["M9", 372.960, 52.395], ["M9", 372.960, 57.395],
    ["M9", 380.160, 106.395], ["M9", 380.160, 112.395], ["M9", 380.160, 117.395], ["M9", 372.960, 106.395],
    ["M9", 372.960, 112.395], ["M9", 372.960, 117.395], ["M9", 380.160, 166.395], ["M9", 380.160, 172.395],
    ["M9", 380.160, 177.395], ["M9", 372.960, 166.395], ["M9", 372.960, 172.395], ["M9", 372.960, 177.395],
    ["M9", 380.160, 226.395], ["M9", 380.160, 232.395], ["M9", 380.160, 237.395], ["M9", 372.960, 226.395],
    ["M9", 372.960, 232.395], ["M9", 372.960, 237.395], ["M9", 380.160, 286.395], ["M9", 380.160, 292.395],
    ["M9", 380.160, 297.395], ["M9", 372.960, 286.395], ["M9", 372.960, 292.395], ["M9", 372.960, 297.395],
]
