# Node
include = "signoff/iqr_node.limits.toml"
design = "designs/iqr_node.json"

[files]
synth = "build/iqr_node/synth.v"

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
