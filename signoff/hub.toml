# Top level
include = "signoff/hub.limits.toml"
design = "designs/hub.json"

[files]
synth = "build/hub/synth/synth.v"
def = "build/hub/final/hub.def"
gds = "build/hub/final/hub.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "bank"
lef = "build/bank/views/bank.lef"
gds = "build/bank/final/bank.gds"
lib = { slow = "build/bank/views/bank_slow.lib", typical = "build/bank/views/bank_typical.lib", fast = "build/bank/views/bank_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hub.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hub.sdc"]

# Clock and reset pins, driven from the die's spine
[[timing.port]]
name = ["core_clk", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"
