# FP8 GEMM engine: control top with the 4x4 tile array and the history SRAM
include = "signoff/gemm_engine.limits.toml"
design = "design.json"

[files]
synth = "build/engine/synth/gemm_engine.v"
def = "build/engine/flow/final.def"
gds = "build/engine/flow/final.gds"

# Functional capture at 800 MHz
[[mode]]
name = "func"
sdc = ["constraints/gemm_engine.sdc"]

# Scan shift at 100 MHz
[[mode]]
name = "shift"
sdc = ["constraints/gemm_engine.sdc"]

# History SRAM of the kit, with the project's own model: the kit's model
# ORs a write into the old word
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# The hardened tile, as placed 16 times; views written from its layout
[[macro]]
name = "gemm_tile"
lef = "build/engine/views/gemm_tile.lef"
gds = "build/tile/flow/final.gds"
lib = { slow = "build/engine/views/gemm_tile_ss.lib", typical = "build/engine/views/gemm_tile_tt.lib", fast = "build/engine/views/gemm_tile_ff.lib" }
report = "build/tile/signoff/report.json"

# Scan flops and the top's four chains come from the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and form chains 16 to 19, stitched along the control L after global placement; the RTL ties scan_out[19:16] low and leaves scan_in[19:16] unread"

# Bumps on the M9 straps, 50 um apart on each rail, the two rails offset
# by half a pitch in both directions
[power]
sources.VDD = [
  ["M9", 35.54, 25.0], ["M9", 35.54, 75.0], ["M9", 35.54, 125.0], ["M9", 35.54, 175.0],
  ["M9", 35.54, 225.0], ["M9", 35.54, 275.0], ["M9", 35.54, 325.0], ["M9", 85.54, 25.0],
  ["M9", 85.54, 75.0], ["M9", 85.54, 125.0], ["M9", 85.54, 175.0], ["M9", 85.54, 225.0],
  ["M9", 85.54, 275.0], ["M9", 85.54, 325.0], ["M9", 135.54, 25.0], ["M9", 135.54, 75.0],
  ["M9", 135.54, 125.0], ["M9", 135.54, 175.0], ["M9", 135.54, 225.0], ["M9", 135.54, 275.0],
  ["M9", 135.54, 325.0], ["M9", 185.54, 25.0], ["M9", 185.54, 75.0], ["M9", 185.54, 125.0],
  ["M9", 185.54, 175.0], ["M9", 185.54, 225.0], ["M9", 185.54, 275.0], ["M9", 185.54, 325.0],
  ["M9", 235.54, 25.0], ["M9", 235.54, 75.0], ["M9", 235.54, 125.0], ["M9", 235.54, 175.0],
  ["M9", 235.54, 225.0], ["M9", 235.54, 275.0], ["M9", 235.54, 325.0], ["M9", 285.54, 25.0],
  ["M9", 285.54, 75.0], ["M9", 285.54, 125.0], ["M9", 285.54, 175.0], ["M9", 285.54, 225.0],
  ["M9", 285.54, 275.0], ["M9", 285.54, 325.0],
]
sources.VSS = [
  ["M9", 10.54, 50.0], ["M9", 10.54, 100.0], ["M9", 10.54, 150.0], ["M9", 10.54, 200.0],
  ["M9", 10.54, 250.0], ["M9", 10.54, 300.0], ["M9", 10.54, 350.0], ["M9", 60.54, 50.0],
  ["M9", 60.54, 100.0], ["M9", 60.54, 150.0], ["M9", 60.54, 200.0], ["M9", 60.54, 250.0],
  ["M9", 60.54, 300.0], ["M9", 60.54, 350.0], ["M9", 110.54, 50.0], ["M9", 110.54, 100.0],
  ["M9", 110.54, 150.0], ["M9", 110.54, 200.0], ["M9", 110.54, 250.0], ["M9", 110.54, 300.0],
  ["M9", 110.54, 350.0], ["M9", 160.54, 50.0], ["M9", 160.54, 100.0], ["M9", 160.54, 150.0],
  ["M9", 160.54, 200.0], ["M9", 160.54, 250.0], ["M9", 160.54, 300.0], ["M9", 160.54, 350.0],
  ["M9", 210.54, 50.0], ["M9", 210.54, 100.0], ["M9", 210.54, 150.0], ["M9", 210.54, 200.0],
  ["M9", 210.54, 250.0], ["M9", 210.54, 300.0], ["M9", 210.54, 350.0], ["M9", 260.54, 50.0],
  ["M9", 260.54, 100.0], ["M9", 260.54, 150.0], ["M9", 260.54, 200.0], ["M9", 260.54, 250.0],
  ["M9", 260.54, 300.0], ["M9", 260.54, 350.0], ["M9", 310.54, 50.0], ["M9", 310.54, 100.0],
  ["M9", 310.54, 150.0], ["M9", 310.54, 200.0], ["M9", 310.54, 250.0], ["M9", 310.54, 300.0],
  ["M9", 310.54, 350.0],
]
