include = "signoff/sfu_tile_900mhz.limits.toml"
design = "designs/sfu_tile_900mhz.json"

[files]
synth = "build/sfu_tile_900mhz/synth/sfu_tile.v"
def = "build/sfu_tile_900mhz/sfu_tile.def"
gds = "build/sfu_tile_900mhz/sfu_tile.gds"

# Both modes read one constraint file, which takes its mode from SDC_MODE and its period from CLOCK_GRADE
[[mode]]
name = "func"
sdc = ["constraints/sfu_tile.sdc"]
vars = { SDC_MODE = "func", CLOCK_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/sfu_tile.sdc"]
vars = { SDC_MODE = "shift", CLOCK_GRADE = "900mhz" }

# Port budgets
# The grade's shares of the period, as in constraints/grade_900mhz.tcl. Both
# modes keep the functional budgets.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "row_*"
input_ns = [0.02, 0.566]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "advance"
input_ns = [0.02, 0.566]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.566]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "coef_*"
input_ns = [0.02, 0.566]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "p1_*"
input_ns = [0.02, 0.377]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "p2_*"
input_ns = [0.02, 0.377]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "part_*"
output_ns = [0.0, 0.566]
load_ff = 4.0

[[timing.port]]
name = "y_*"
output_ns = [0.0, 0.566]
load_ff = 4.0

# Scan ports take 5 ns each side in shift, at any grade, and the lane
# budgets in func.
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
input_ns = [0.02, 0.377]
output_ns = [0.0, 0.566]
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

# Slot of release 1.2's tile
[frozen]
start = "build/sfu_tile/sfu_tile.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "the grade drops into the slot of release 1.2's tile, so its die, core, pins and ports stay as released while its netlist, placement, clock tree and routing are new"
