include = "signoff/bletilla_gts.limits.toml"
name = "bletilla_gts_eco_b"
design = "eco/eco_b.design.json"
patience = 4

[files]
synth = "build/bletilla_gts_eco_b/synth.v"
odb = "build/bletilla_gts_eco_b/final.odb"
gds = "build/bletilla_gts_eco_b/final.gds"

# FROZEN BASE
# The netlist and its logic change by design, and equivalence with the patched
# RTL covers them. The eleven new flops join existing clock leaves, and a spare
# cell that the ECO takes changes its connections, and for a spare flop moved
# to pclk its clock.
[frozen]
start = "build/bletilla_gts/close.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "apb_auction_hold_reg",              # new flops on existing leaves
  "u_config_sync.cfg_hold[30]_reg",
  "cfg_auction_hold_reg",
  "*u_link_engine.sess_held_reg",
  "spare_*",                           # spare gates taken, their tie cells removed
]
reason = "ECO B adds eleven flops, taken from a comparison of the patched synthesis with the base synthesis: the CTRL bit and its bit of the held configuration word on pclk, the core copy on clk, and the registered session hold in each of the eight link engines on clk. Each joins an existing clock leaf and so adds a sink to the clock tree. Only * is special in these names, so a bit is named with its brackets. New gates may be built from spare cells"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER AND DROP
# The macro power (52 mW) and the 3% drop limit are in the limits file. With no
# sources given, the grid is fed at its M7 supply pins.
[power]
mode = "func"
workload = "test=workload"

[routing]
top_supply_layer = "M7"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it, so the synthesized netlist has no chains"

# PORTS BEYOND THE LOCKED BUDGETS
# Drivers and loads of the design plan, and the same budgets in shift mode,
# where the functional ports keep their func delays against a 10 ns clock.
[[timing.port]]
name = "prs*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["me_*", "exp_*"]
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.60]

[[timing.port]]
name = "tc_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]
load_ff = 10

[[timing.port]]
name = "prs*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["me_*", "exp_*", "apb_*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tc_*", "scan_in*", "scan_en", "test_mode", "clk", "pclk", "rst_n", "presetn"]
driver = "BUFx2_ASAP7_75t_R"

# RATES AND BOUNDS OF THE SPECIFICATION
# The bench prints them as figures, and these goals judge them.
[[goal]]
figure = "bench_rate_arm"
min = 2.0

[[goal]]
figure = "bench_rate_modify_keep"
min = 2.0

[[goal]]
figure = "bench_rate_modify"
min = 1.0

[[goal]]
figure = "bench_rate_modify_earlier"
min = 1.0

[[goal]]
figure = "bench_rate_mix"
min = 2.0

[[goal]]
figure = "bench_rate_cancel"
min = 2.0

[[goal]]
figure = "bench_rate_expire_spread"
min = 0.5

[[goal]]
figure = "bench_rate_expire_bank"
min = 0.25

[[goal]]
figure = "bench_rate_arm_random"
min = 2.0

[[goal]]
figure = "bench_rate_fill_partial"
min = 1.0

[[goal]]
figure = "bench_rate_trig_mark"
min = 1.0

[[goal]]
figure = "bench_rate_fill_trig"
min = 2.0

[[goal]]
figure = "bench_rate_fill_full"
min = 1.0

[[goal]]
figure = "bench_rate_trig_disarm"
min = 1.0

[[goal]]
figure = "bench_cascade_level1_cycles"
max = 1072

[[goal]]
figure = "bench_cascade_level2_cycles"
max = 2096

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every APB register is 16 bits wide or less (TOKEN_RATE is the widest), so the upper write-data bits are ignored, as the interface gives"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_req_reg", "u_config_sync.cfg_ack_reg", "u_config_sync.reload_req_reg", "u_config_sync.status_req_reg", "u_config_sync.status_ack_reg"]
reason = "request and acknowledge levels of the configuration and status handshakes, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1_reg", "u_core_reset.stage2_reg"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1_reg", "u_apb_reset.stage2_reg"]
reason = "APB reset, asserted asynchronously and released through the two-flop reset synchronizer on pclk"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.cfg_hold[*]_reg"]
reason = "configuration word held on the pclk side while its request is high, and captured on clk only when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold[*]_reg"]
reason = "status word held on the clk side while its request is high, and captured on pclk only when the synchronized request is first seen"
