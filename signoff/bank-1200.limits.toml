# Bank partition, 1.2 GHz grade: the specification's limits at the faster core clock
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

# Core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# Register ring clock, functional mode
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
