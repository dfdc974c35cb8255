# Bank views for the hub

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the slow corner's timing model and the abstract
write_timing_model $::env(VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "abstract: wrote $::env(VIEW_LIB) and $::env(VIEW_LEF)"
