# Top level
include = ["signoff/hub.limits.toml", "signoff/hub.power.toml", "signoff/hub.common.toml"]
design = "designs/hub.json"
# Give the larger runs of the top six times the default time
# At three times, the mutation check's analysis of an unused read in the
# steering ran out of time on a loaded machine and left the mutant as a
# survivor; given its time it finishes in seconds and sets the mutant aside.
patience = 6

[files]
synth = "build/hub/synth/synth.v"
def = "build/hub/final/hub.def"
gds = "build/hub/final/hub.gds"

[[macro]]
name = "bank"
lef = "build/bank/views/bank.lef"
gds = "build/bank/final/bank.gds"
lib = { slow = "build/bank/views/bank_slow.lib", typical = "build/bank/views/bank_typical.lib", fast = "build/bank/views/bank_fast.lib" }

# Both modes read the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/hub.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/hub.sdc"]
vars = { CORE_PERIOD_PS = "909" }
