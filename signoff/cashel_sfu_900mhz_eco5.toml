# Top of the 900 MHz grade from ECO 5's copy of the sources, laid out anew
# The outline is release 1.2's, so the bump feed points are those of its floorplan.
include = ["signoff/cashel_sfu_900mhz.limits.toml", "signoff/cashel_sfu.supply.toml"]
# Every bench run simulates clk at exactly 1.111 ns, the reset sweep's included.
design = "designs/cashel_sfu_900mhz_eco5.json"

[files]
synth = "build/cashel_sfu_900mhz_eco5/synth.v"
def = "build/cashel_sfu_900mhz_eco5/cashel_sfu.def"
gds = "build/cashel_sfu_900mhz_eco5/cashel_sfu.gds"

# The constraints take the period of clk from CLOCK_GRADE
[[mode]]
name = "func"
sdc = ["constraints/cashel_sfu.func.sdc"]
vars = { CLOCK_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc = ["constraints/cashel_sfu.shift.sdc"]
vars = { CLOCK_GRADE = "900mhz" }

# Row buffers, gamma and beta stores, coefficient store
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

# Lane tile, hardened at its own level
[[macro]]
name = "sfu_tile"
lef = "build/sfu_tile_900mhz/views/sfu_tile.lef"
gds = "build/sfu_tile_900mhz/sfu_tile.gds"
lib = { slow = "build/sfu_tile_900mhz/views/sfu_tile_slow.lib", fast = "build/sfu_tile_900mhz/views/sfu_tile_fast.lib", typical = "build/sfu_tile_900mhz/views/sfu_tile_typical.lib" }

# Port budgets beyond the locked ones
# The shift mode keeps the functional budgets of the stream and register
# ports, and the functional mode keeps the shift budgets of the scan ports.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "clk*"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst*"
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, so scan_out is tied low in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_cfg_n"]
reason = "both resets are asserted asynchronously at the north edge and reach only the two-flop reset synchronizers u_reset_sync (clk) and u_cfg_reset_sync (clk_cfg)"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.stage2"]
to = ["u_regfile.u_compute_reset_sync.stage1"]
reason = "the register file sees the compute domain's synchronized reset through its own two-flop synchronizer, to acknowledge settings writes at once and refuse coefficient loads while the compute domain is in reset"

# Settings transfer from the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.settings_req"]
to = ["u_settings.u_req_sync.stage1"]
reason = "request level of the settings handshake, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.settings_ack"]
to = ["u_regfile.u_settings_ack_sync.stage1"]
reason = "acknowledge level of the settings handshake, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.settings_mode", "u_regfile.mode_rms", "u_regfile.settings_length", "u_regfile.settings_epsilon", "u_regfile.u_recip_divider.*"]
to = ["u_settings.*"]
reason = "settings words are held stable from the request until the acknowledge, and a bank takes them only on the synchronized request"

# Coefficient load from the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.coef_load_req"]
to = ["u_coef_loader.u_req_sync.stage1"]
reason = "request level of the coefficient load handshake, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_coef_loader.coef_load_ack"]
to = ["u_regfile.u_coef_ack_sync.stage1"]
reason = "acknowledge level of the coefficient load handshake, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.coef_index", "u_regfile.coef_low", "u_regfile.coef_high_sent"]
to = ["u_coef_loader.*"]
reason = "the coefficient index and word are held stable from the request until the acknowledge, and the loader captures them only on the synchronized request"

# Status events to the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.request"]
to = ["u_status_sync.u_request_sync.stage1"]
reason = "one request level per status bit, held until its acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.acknowledge"]
to = ["u_status_sync.u_acknowledge_sync.stage1"]
reason = "acknowledge level per status bit, which follows the synchronized request"

# Scan inputs outside shift
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the functional mode holds scan_en low, so no scan flop or tile captures scan_in, which the shift mode times against its clock"

# SRAM power at the specification's figures
# On the workload, Liberty gives each SRAM 2.418 to 2.426 mW (instance power of the sign-off power report), and the
# specification assumes 4 mW for each 256x128 macro and 1.5 mW for the 128x64. The analysis adds this figure to
# each instance's own power, so each 256x128 gets its largest shortfall, 1.582 mW, rounded up, and the 128x64 gets
# nothing, since its Liberty power already exceeds 1.5 mW. The bump feed points come from the included file.
[power]
macro_mw.fakeram_256x128 = 1.6

# Slot of release 1.4's grade top
[frozen]
start = "build/cashel_sfu_900mhz/cashel_sfu.def"
keep = ["outline", "pins", "pin_order", "ports"]
reason = "the part drops into the slot of release 1.4's grade top, so its die, core, pins and ports stay as released while its netlist, placement, clock tree and routing are new"
