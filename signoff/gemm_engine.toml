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

# Zero words refused behind a waiting SYNC or RUN, which only the
# consecutive-edge checks of the words ahead of a held NOP catch
[[fault]]
patch = "tests/faults/cmd_ready_nop_behind_sync.patch"
fails = "bench:run/test=commands"

[[fault]]
patch = "tests/faults/cmd_ready_nop_behind_run.patch"
fails = "bench:run/test=commands"

# Bumps of the chip's 50 um grid, the two rails offset by half a pitch in
# both directions: VDD at (28.14 + 50i, 5 + 50j) um and VSS at
# (3.14 + 50i, 30 + 50j) um from the outline's lower left corner, each fed
# at one point on the west strap of its rail's M9 band
[power]
sources.VDD = [
  ["M9", 28.14, 5.0], ["M9", 28.14, 55.0], ["M9", 28.14, 105.0], ["M9", 28.14, 155.0],
  ["M9", 28.14, 205.0], ["M9", 28.14, 255.0], ["M9", 28.14, 305.0], ["M9", 28.14, 355.0],
  ["M9", 78.14, 5.0], ["M9", 78.14, 55.0], ["M9", 78.14, 105.0], ["M9", 78.14, 155.0],
  ["M9", 78.14, 205.0], ["M9", 78.14, 255.0], ["M9", 78.14, 305.0], ["M9", 78.14, 355.0],
  ["M9", 128.14, 5.0], ["M9", 128.14, 55.0], ["M9", 128.14, 105.0], ["M9", 128.14, 155.0],
  ["M9", 128.14, 205.0], ["M9", 128.14, 255.0], ["M9", 128.14, 305.0], ["M9", 128.14, 355.0],
  ["M9", 178.14, 5.0], ["M9", 178.14, 55.0], ["M9", 178.14, 105.0], ["M9", 178.14, 155.0],
  ["M9", 178.14, 205.0], ["M9", 178.14, 255.0], ["M9", 178.14, 305.0], ["M9", 178.14, 355.0],
  ["M9", 228.14, 5.0], ["M9", 228.14, 55.0], ["M9", 228.14, 105.0], ["M9", 228.14, 155.0],
  ["M9", 228.14, 205.0], ["M9", 228.14, 255.0], ["M9", 228.14, 305.0], ["M9", 228.14, 355.0],
  ["M9", 278.14, 5.0], ["M9", 278.14, 55.0], ["M9", 278.14, 105.0], ["M9", 278.14, 155.0],
  ["M9", 278.14, 205.0], ["M9", 278.14, 255.0], ["M9", 278.14, 305.0], ["M9", 278.14, 355.0],
  ["M9", 328.14, 5.0], ["M9", 328.14, 55.0], ["M9", 328.14, 105.0], ["M9", 328.14, 155.0],
  ["M9", 328.14, 205.0], ["M9", 328.14, 255.0], ["M9", 328.14, 305.0], ["M9", 328.14, 355.0],
]
sources.VSS = [
  ["M9", 3.14, 30.0], ["M9", 3.14, 80.0], ["M9", 3.14, 130.0], ["M9", 3.14, 180.0],
  ["M9", 3.14, 230.0], ["M9", 3.14, 280.0], ["M9", 3.14, 330.0], ["M9", 53.14, 30.0],
  ["M9", 53.14, 80.0], ["M9", 53.14, 130.0], ["M9", 53.14, 180.0], ["M9", 53.14, 230.0],
  ["M9", 53.14, 280.0], ["M9", 53.14, 330.0], ["M9", 103.14, 30.0], ["M9", 103.14, 80.0],
  ["M9", 103.14, 130.0], ["M9", 103.14, 180.0], ["M9", 103.14, 230.0], ["M9", 103.14, 280.0],
  ["M9", 103.14, 330.0], ["M9", 153.14, 30.0], ["M9", 153.14, 80.0], ["M9", 153.14, 130.0],
  ["M9", 153.14, 180.0], ["M9", 153.14, 230.0], ["M9", 153.14, 280.0], ["M9", 153.14, 330.0],
  ["M9", 203.14, 30.0], ["M9", 203.14, 80.0], ["M9", 203.14, 130.0], ["M9", 203.14, 180.0],
  ["M9", 203.14, 230.0], ["M9", 203.14, 280.0], ["M9", 203.14, 330.0], ["M9", 253.14, 30.0],
  ["M9", 253.14, 80.0], ["M9", 253.14, 130.0], ["M9", 253.14, 180.0], ["M9", 253.14, 230.0],
  ["M9", 253.14, 280.0], ["M9", 253.14, 330.0], ["M9", 303.14, 30.0], ["M9", 303.14, 80.0],
  ["M9", 303.14, 130.0], ["M9", 303.14, 180.0], ["M9", 303.14, 230.0], ["M9", 303.14, 280.0],
  ["M9", 303.14, 330.0],
]
