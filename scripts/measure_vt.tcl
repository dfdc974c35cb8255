# Threshold voltage mix across both levels

set bank_netlist $::env(FLAT_BANK_OUT)/layout/final.v
set hub_netlist $::env(FLAT_HUB_OUT)/layout/final.v

proc progress {message} {
  puts "measure_vt: $message"
}

proc stop {message} {
  puts "measure_vt: FAIL $message"
  exit 2
}

foreach file [list $bank_netlist $hub_netlist {*}$::env(MEASURE_LIBS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Link the top over the bank's own netlist
foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
read_verilog $bank_netlist
read_verilog $hub_netlist
if {![link_design -no_black_boxes hub]} {
  stop "the top does not link against the bank's netlist and the libraries"
}
set banks [lmap cell [get_cells -quiet -filter "ref_name == bank" *] {get_full_name $cell}]
if {[llength $banks] != 8} {
  stop "found [llength $banks] bank instances, expected 8"
}
progress "linked $hub_netlist over $bank_netlist, [llength $banks] banks"

# Count every standard cell of both levels by its library
# Each bank copy counts in full. The register files are no standard cells
# and stay out of the count.
set counts {}
set memories 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set library [get_property $cell liberty_cell]
  if {[get_property $library is_memory] || [get_property $library is_macro]} {
    incr memories
    continue
  }
  set file [file tail [get_property $library filename]]
  if {![regexp {_(SLVT|LVT|RVT)_} $file -> flavor]} {
    stop "[get_full_name $cell] ([get_property $cell ref_name]) comes from $file, of no known threshold"
  }
  set level [expr {[string match u_bank*/* [get_full_name $cell]] ? "bank" : "hub"}]
  dict incr counts $flavor
  dict incr counts $level,$flavor
}
set total [tcl::mathop::+ {*}[lmap flavor {SLVT LVT RVT} {expr {[dict exists $counts $flavor] ? [dict get $counts $flavor] : 0}}]]
if {$total == 0} {
  stop "no standard cells counted"
}
foreach level {hub bank} {
  set line "$level:"
  foreach flavor {SLVT LVT RVT} {
    append line " $flavor [expr {[dict exists $counts $level,$flavor] ? [dict get $counts $level,$flavor] : 0}]"
  }
  progress $line
}
progress "$total standard cells and $memories register files"

# Judge the SLVT share
set slvt [expr {[dict exists $counts SLVT] ? [dict get $counts SLVT] : 0}]
set share [expr {100.0 * $slvt / $total}]
set limit $::env(SLVT_LIMIT)
set pass [expr {$share <= $limit}]
puts [format "measure_vt: %s SLVT share %.2f%% (%d of %d cells) (limit %s%%)" \
  [expr {$pass ? "PASS" : "FAIL"}] $share $slvt $total $limit]
exit [expr {!$pass}]
