# mee_top, with the eight channels as hardened blocks
include = "signoff/mee_top.limits.toml"
design = "designs/mee_top.json"

[files]
synth = "build/mee_top/synth.v"
odb = "build/mee_top/final.odb"
gds = "build/mee_top/final.gds"

# Drivers and loads: the controller's and the host's BUFx2, and 2 fF of load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# While shifting, the controller ports keep their functional budgets
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ctr_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "wr_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ct_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# The tester's side of the chains and frames
[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "shift_run"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[mode]]
name = "func"
sdc = ["sdc/mee_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/mee_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/mee_top.capture.sdc"]

[[macro]]
name = "mee_channel"
lef = "build/mee_channel/mee_channel.lef"
gds = "build/mee_channel/final.gds"
lib = { slow = "build/mee_channel/mee_channel_SS.lib", typical = "build/mee_channel/mee_channel_TT.lib", fast = "build/mee_channel/mee_channel_FF.lib" }
report = "build/signoff/mee_channel/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1) where a chain passes to the next shift phase, placed by the flow"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are placed by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-flop synchronizer"
