# Bank views for the hub

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# Read the constraints against the built tree, without port drivers
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)
set_propagated_clock [all_clocks]

# Write the corner's timing model, with the tree's latency in its arcs
write_timing_model -library_name bank_$::env(VIEW_CORNER) $::env(VIEW_LIB)
puts "views: $::env(VIEW_CORNER) timing model in $::env(VIEW_LIB)"

# Write the abstract once, with the slow corner
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: abstract in $::env(VIEW_LEF)"
}
