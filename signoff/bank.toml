# Bank partition
# The bank's supply is fed where the top lands on it in the north row, or
# with -D row=-south where it lands on the mirrored south row.
include = ["signoff/bank.limits.toml", "signoff/bank.power$row.toml"]
design = "designs/bank.json"

[vars]
row = ""

[files]
synth = "build/bank/synth/synth.v"
def = "build/bank/final/bank.def"
gds = "build/bank/final/bank.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank.sdc"]

# Request bus and the reset, both launched by the stations of the top
[[timing.port]]
name = ["req_*", "core_rst_n", "core_clk"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Response bus, captured by the stations of the top
[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Node strap, tied off beside the partition
[[timing.port]]
name = ["bank_id*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Register ring; the outputs' outside share holds the top's ring output
# budget and the top's wire after the last bank
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement"

# Handshake toggles and the core-running flag, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_write_crossing.request", "u_registers.u_write_crossing.acknowledge", "u_registers.u_mirror_crossing.request", "u_registers.u_mirror_crossing.acknowledge", "u_registers.core_settle_count[4]"]
gated_by = ["u_registers.u_core_running_sync.stage2"]
reason = "toggle request and acknowledgment of the ring write and copy-back handshakes, and the flag that holds the copy-back in reset after a core reset; that synchronized flag clears the copy-back's ring-side synchronizer"

# Held words of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_write_crossing.hold_data", "u_registers.u_write_crossing.hold_valid", "u_registers.u_mirror_crossing.hold_data", "u_registers.u_mirror_crossing.hold_valid"]
reason = "held while the request toggle crosses, and captured only when the synchronized toggle changes"

# Node strap
[[crossing]]
scheme = "static"
from = ["bank_id"]
reason = "tied off beside each partition copy, so it never changes"

# Bank alone, for every field of its response port
[[extra_bench]]
top = "bank_tb"
files = ["models/fakeregfile_128x64.v", "tb/bank_ref.sv", "tb/bank_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=errors +seed=2"]
