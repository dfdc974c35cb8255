# Hand-off parasitics and timing model of one corner

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# Extract the routed nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: $::env(HANDOFF_CORNER) parasitics in $::env(HANDOFF_SPEF)"

# Read the parasitics back, then the constraints against the built tree
# The constraints come second because they take the port delays from the
# mean clock arrival, which needs the wires.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the timing model
set library [string tolower "[[ord::get_db_block] getName]_$::env(HANDOFF_CORNER)"]
write_timing_model -library_name $library $::env(HANDOFF_LIB)
puts "handoff: $::env(HANDOFF_CORNER) timing model $library in $::env(HANDOFF_LIB)"
