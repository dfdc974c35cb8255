# Top level, 1.2 GHz grade
include = ["signoff/hub-1200.limits.toml", "signoff/hub.power.toml", "signoff/hub.common.toml"]
design = "designs/hub-1200.json"
# Give the larger runs of the top six times the default time
# At three times, the mutation check's analysis of an unused read in the
# steering ran out of time on a loaded machine and left the mutant as a
# survivor; given its time it finishes in seconds and sets the mutant aside.
patience = 6

[files]
synth = "build/grade-1200/hub/synth/synth.v"
def = "build/grade-1200/hub/final/hub.def"
gds = "build/grade-1200/hub/final/hub.gds"

# The levels check reads the grade's own bank run
[[macro]]
name = "bank"
lef = "build/grade-1200/bank/views/bank.lef"
gds = "build/grade-1200/bank/final/bank.gds"
lib = { slow = "build/grade-1200/bank/views/bank_slow.lib", typical = "build/grade-1200/bank/views/bank_typical.lib", fast = "build/grade-1200/bank/views/bank_fast.lib" }
report = "build/grade-1200/signoff/bank/report.json"

# Both modes read the grade's core period
[[mode]]
name = "func"
sdc = ["constraints/hub.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/hub.sdc"]
vars = { CORE_PERIOD_PS = "833" }
