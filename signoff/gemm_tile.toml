# FP8 GEMM tile: the hardened partition of the engine
include = "signoff/gemm_tile.limits.toml"
design = "designs/gemm_tile.json"

[files]
synth = "build/tile/synth/gemm_tile.v"
def = "build/tile/flow/final.def"
gds = "build/tile/flow/final.gds"

# Functional capture at 800 MHz
[[mode]]
name = "func"
sdc = ["constraints/gemm_tile.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/gemm_tile.sdc"]

# Clock port, driven by a leaf of the top's tree
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

# Hop ports in capture: 512 ps of each period inside each tile, and a hold
# budget at the outputs for neighbour skew and variation
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.02, 0.7]
output_ns = [-0.05, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [-0.05, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan flops and chains come from the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and are stitched into four chains after global placement; the RTL ties scan_out low and leaves scan_in unread"
