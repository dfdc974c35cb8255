# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(LIB_DIR)
file mkdir $out

# Read the slow corner, LVT ahead of SLVT
# The first library sets the units, so the macro view comes last. The RVT
# buffer library is read only for the port driver that the constraints name.
set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
            SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz}
foreach vt {LVT SLVT} {
  foreach group $groups {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach view $::env(SYNTH_MACRO_LIBS) {
  read_liberty $view
}

# Bar cells
# DFFHQx4 has no scan twin, and the RVT buffers serve only as port drivers.
set_dont_use [concat $::env(SYNTH_DONT_USE) {DFFHQx4* *_ASAP7_75t_R}]

read_lef $::env(TECH_LEF)
set_thread_count $::env(SYNTH_THREADS)

# Keep every register of the text
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
# Black boxes are left as instances for the level above to place.
set rtl_options [list -top $top]
foreach folder [lsort -unique [lmap file $::env(SYNTH_FILES) {file dirname $file}]] {
  lappend rtl_options -include $folder
}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# Keep module borders for the counts
set_keep_hierarchy -all -across

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Build, keeping the inner stages as hints for the equivalence check
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write results
write_netlist -flat -paths $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 -format end > $out/ends.txt
report_checks -path_count 5 > $out/paths.txt
puts "synth: wrote $out/synth.v"

# Count cells by threshold
set counts [dict create L 0 SL 0]
set total 0
set channel [open $out/cells.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+([0-9]+)\s+[0-9.]+\s+\S+_ASAP7_75t_(L|SL|R)$} $line -> count flavor]} {
    dict incr counts $flavor $count
    incr total $count
  }
}
close $channel
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set channel [open $out/vt.txt w]
puts $channel [format "cells %d LVT %d SLVT %d SLVT share %.1f%%" $total [dict get $counts L] [dict get $counts SL] $share]
close $channel
puts [format "synth: %d standard cells, SLVT %.1f%%" $total $share]
if {$share > 25.0} {
  puts "synth: SLVT share is above 25%"
  exit 1
}
