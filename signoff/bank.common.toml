# Bank partition: what both speed grades share

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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

# Ring reset seen in the core domain
[[crossing]]
scheme = "reset"
from = ["u_registers.ring_reset_held_n"]
reason = "the ring reset, registered on the ring clock, passes through a synchronizer of its own into the core domain, where it resets the core side of the ring write crossing"

# Handshake toggles and the core-running flag, each into a two-stage synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_write_crossing.request", "u_registers.u_write_crossing.acknowledge", "u_registers.u_mirror_crossing.request", "u_registers.u_mirror_crossing.acknowledge", "u_registers.core_settle_count[5]"]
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
