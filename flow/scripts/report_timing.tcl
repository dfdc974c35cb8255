# Timing report of a saved database

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the mode's worst paths
set mode $::env(SIGNOFF_MODE)
puts "timing: mode $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -format end
