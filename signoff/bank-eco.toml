# Bank partition after a functional ECO
# The ECO's layout is judged with the bank's own limits and feed points, and
# against the routed bank of the current release, which it starts from.
include = ["signoff/bank.limits.toml", "signoff/bank.power$row.toml"]
name = "bank-eco"
design = "build/eco/bank-eco.json"

[vars]
row = ""

# The equivalence check proves the ECO's netlist against the patched RTL's
# own synthesis
[files]
synth = "build/eco/bank/synth/synth.v"
def = "build/eco/bank/final/bank.def"
gds = "build/eco/bank/final/bank.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.v"]

# The ECO adds cells in the free space and moves none of the start's
[frozen]
start = "build/bank/final/bank.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the ECO changes the bank's function inside its released outline, pins and ports"

[[goal]]
figure = "cells_moved"
max = 0

# Default bound on added cells
# An ECO sets its own, twice the cells that it is estimated to add.
[[goal]]
figure = "cells_added"
max = 1200

# The ECO works on the 1.1 GHz grade's layout
[[mode]]
name = "func"
sdc = ["constraints/bank.sdc"]
vars = { CORE_PERIOD_PS = "909", BANK_BUS_PS = "700" }

[[mode]]
name = "shift"
sdc = ["constraints/bank.sdc"]
vars = { CORE_PERIOD_PS = "909", BANK_BUS_PS = "700" }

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
