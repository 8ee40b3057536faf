include = "signoff/sfu_tile.limits.toml"
design = "designs/sfu_tile.json"

[files]
synth = "build/sfu_tile/synth/sfu_tile.v"
def = "build/sfu_tile/sfu_tile.def"
gds = "build/sfu_tile/sfu_tile.gds"

# Both modes read one constraint file, which takes its mode from SDC_MODE
[[mode]]
name = "func"
sdc = ["constraints/sfu_tile.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sfu_tile.sdc"]
vars = { SDC_MODE = "shift" }

# Port budgets
# The tile's budgets are shared with the top, so the tile holds them here
# rather than in its locked limits. Both modes keep the functional budgets.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "row_*"
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "advance"
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "coef_*"
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "p1_*"
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "p2_*"
input_ns = [0.02, 0.4]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "part_*"
output_ns = [0.0, 0.6]
load_ff = 4.0

[[timing.port]]
name = "y_*"
output_ns = [0.0, 0.6]
load_ff = 4.0

# Scan ports take 5 ns each side in shift, the top's 4 ns at its north
# edge and up to 1 ns of its route to the tile, and the lane budgets in func.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.4]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, so scan_out is tied low in the RTL"

# Row buffers, stores and coefficient store of the top, for the top's bench
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]
