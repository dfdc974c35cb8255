# Hand-off constraints of one mode

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints against the built tree
# The port delays then name the register whose clock arrives nearest the
# mean, so the written file needs none of the procedures that found it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write them out whole
write_sdc -digits 4 $::env(HANDOFF_OUT)
puts "handoff: mode $::env(SIGNOFF_MODE) constraints in $::env(HANDOFF_OUT)"
