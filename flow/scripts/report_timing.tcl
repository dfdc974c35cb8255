# Timing report of a saved database

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# Time port budgets from the built tree where there is one
if {[info exists ::env(REPORT_CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(REPORT_CLOCK_TREE)]} {
  set_propagated_clock [all_clocks]
}

# Report the mode's worst paths
set mode $::env(SIGNOFF_MODE)
puts "timing: mode $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# Report the clock trees
if {[info exists ::env(REPORT_CLOCK_TREE)]} {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  foreach clock {core_clk ring_clk} {
    puts [format "insertion %s mean %.1f" $clock [mean_clock_arrival $clock]]
  }
}
