# Top level over the banks of a functional ECO
# The top's own layout is that of the current release, carried forward: only
# the banks' views and GDS are new.
include = ["signoff/hub.limits.toml", "signoff/hub.power.toml"]
name = "hub-eco"
design = "build/eco/hub-eco.json"
# Give the larger runs of the top six times the default time
# At three times, the mutation check's analysis of an unused read in the
# steering ran out of time on a loaded machine and left the mutant as a
# survivor; given its time it finishes in seconds and sets the mutant aside.
patience = 6

[files]
synth = "build/hub/synth/synth.v"
def = "build/eco/hub/final/hub.def"
gds = "build/eco/hub/final/hub.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.v"]

[[macro]]
name = "bank"
lef = "build/eco/bank/views/bank.lef"
gds = "build/eco/bank/final/bank.gds"
lib = { slow = "build/eco/bank/views/bank_slow.lib", typical = "build/eco/bank/views/bank_typical.lib", fast = "build/eco/bank/views/bank_fast.lib" }

# The top is not laid out again: every cell, wire and via of the start stays
[frozen]
start = "build/hub/final/hub.def"
keep = ["netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO changes the banks alone, and the top's database is carried forward from the current release"

# The ECO works on the 1.1 GHz grade's layout
[[mode]]
name = "func"
sdc = ["constraints/hub.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/hub.sdc"]
vars = { CORE_PERIOD_PS = "909" }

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

# Spare field of the ingress messages
[[allow]]
what = "unread_input"
names = ["mesh*_req_data[0]", "mesh*_req_data[1]", "mesh*_req_data[2]", "mesh*_req_data[3]", "mesh*_req_data[4]", "mesh*_req_data[5]", "mesh*_req_data[6]", "mesh*_req_data[7]", "mesh*_req_data[8]", "mesh*_req_data[9]"]
reason = "bits 9:0 of every ingress message are spare, and the interface specification says that the hub ignores them"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each bank chain is entered and left through a lockup latch on the chain's clock, which holds the shift data for half a cycle against the skew between the levels"

# Reset pins, asserted asynchronously and released through synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "the core reset pin clears the two stages of the core reset synchronizer, whose second stage resets the top's core logic"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "the ring reset pin clears the two stages of the ring reset synchronizer, whose second stage resets the ring logic"

# Ring reset seen in the core domain
[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
reason = "the synchronized ring reset passes through a synchronizer of its own into the core domain, where it clears the restart generation"

# Handshake toggles and the settled flag
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_settled", "u_regs.u_status_crossing.acknowledge", "u_regs.u_status_crossing.request", "u_regs.u_write_crossing.acknowledge", "u_regs.u_write_crossing.request"]
reason = "toggle request and acknowledgment of the ring write and status handshakes, and the flag that holds the ring's status copies at 0 after a core reset"

# Held words of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_write_crossing.hold_data", "u_regs.u_write_crossing.hold_valid", "u_regs.u_status_crossing.hold_data", "u_regs.u_status_crossing.hold_valid"]
reason = "held while the request toggle crosses, and captured only when the synchronized toggle changes"
