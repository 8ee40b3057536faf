kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_row_cycles"
max = 256

[[goal]]
figure = "bench_max_latency_cycles"
max = 64

[[goal]]
figure = "die_area_um2"
max = 51600
