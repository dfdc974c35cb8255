# Bank partition
# The bank's supply is fed where the top lands on it in the north row, or
# with -D row=-south where it lands on the mirrored south row.
include = ["signoff/bank.limits.toml", "signoff/bank.power$row.toml", "signoff/bank.common.toml"]
design = "designs/bank.json"

[vars]
row = ""

[files]
synth = "build/bank/synth/synth.v"
def = "build/bank/final/bank.def"
gds = "build/bank/final/bank.gds"

# Both modes read the grade's core period and bus budget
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

# Bank alone, for every field of its response port
[[extra_bench]]
top = "bank_tb"
files = ["models/fakeregfile_128x64.v", "tb/bank_ref.sv", "tb/bank_tb.sv"]
plusargs = ["+test=random +seed=1 +period_ns=0.909", "+test=errors +seed=2 +period_ns=0.909"]
