# Top level, 1.2 GHz grade: the specification's limits at the faster core clock
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Register ring ports
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Mesh ports
[[timing.port]]
name = ["mesh*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Test ports in functional mode, timed as core-clock ports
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

# Sustained fills, one per port, contexts spread across banks
[[goal]]
figure = "bench_fills_per_cycle"
min = 4.0

# Sustained invalidations with the planned in-flight depth
[[goal]]
figure = "bench_invals_per_cycle"
min = 1.0

# Ingress register to egress register, no contention
[[goal]]
figure = "bench_latency_near_cycles"
max = 13

[[goal]]
figure = "bench_latency_far_cycles"
max = 13

# The same count for every bank
[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_far_cycles - bench_latency_near_cycles"
min = 0
max = 0

# Outline at RTL freeze: four columns of banks at 52% utilization, the west
# logic strip and the channels; the die is about 2:1, long east-west
[[goal]]
figure = "die_area_um2"
max = 91000
