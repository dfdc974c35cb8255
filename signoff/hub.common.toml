# Top level: what both speed grades share

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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
reason = "the synchronized ring reset passes through a synchronizer of its own into the core domain, where it resets the core side of the ring write crossing"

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
