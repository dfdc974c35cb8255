# Hold slack at FF, tree stage against routed wires

# Run once on the tree stage's database, which is timed on placement
# estimates, and once on the routed database before the ECO round, which is
# extracted. The second run reads the first run's slacks and writes the
# change at each endpoint, by kind of endpoint.

set stage $::env(MARGIN_STAGE)
set out $::env(MARGIN_OUT)
file mkdir $out

proc progress {message} {
  puts "hold_margin: $message"
}

proc stop {message} {
  puts "hold_margin: FAIL $message"
  exit 2
}

# Check the inputs
foreach file [list $::env(MARGIN_DB) $::env(MARGIN_SDC) {*}$::env(MARGIN_LIBS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
if {$stage ni {tree routed}} {
  stop "stage '$stage' is neither tree nor routed"
}

# Load the stage at the fast corner
foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_DB)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$stage eq "tree"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  if {![file readable $::env(MARGIN_RULES)]} {
    stop "missing extraction rules $::env(MARGIN_RULES)"
  }
  extract_parasitics -for_timing -ext_model_file $::env(MARGIN_RULES)
}
with_output_to_variable worst {report_worst_slack -min -digits 1}
progress "stage $stage, [llength [get_cells *]] cells, [lindex [split [string trim $worst] \n] end]"

# Kind of an endpoint, from its pin and cell
proc endpoint_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set port [get_property $pin lib_pin_name]
  if {[get_property $cell ref_name] in {bank fakeregfile_128x64}} {
    return macro
  }
  if {$port eq "SI"} {
    return scan
  }
  if {[regexp {^g_station\\?\[\d\\?\]\.u_station\.response_out_} $name]} {
    return response_station
  }
  if {[regexp {^g_station\\?\[\d\\?\]\.u_station\.} $name]} {
    return request_station
  }
  if {[string match scan_lockup* $name]} {
    return lockup
  }
  return register
}

# Slack of every checked endpoint
set slacks {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
    continue
  }
  lappend slacks [list [get_full_name $pin] [endpoint_kind $pin] $slack]
}
if {[llength $slacks] == 0} {
  stop "no endpoint with a hold slack"
}
set channel [open $out/$stage.tsv w]
foreach item $slacks {
  puts $channel [join $item \t]
}
close $channel
progress "[llength $slacks] endpoints written to $out/$stage.tsv"
if {$stage eq "tree"} {
  exit 0
}

# Compare with the tree stage
if {![file readable $out/tree.tsv]} {
  stop "no tree stage slacks in $out/tree.tsv"
}
set tree {}
set channel [open $out/tree.tsv]
foreach line [split [read $channel] \n] {
  if {$line ne ""} {
    lassign [split $line \t] pin kind slack
    dict set tree $pin $slack
  }
}
close $channel

# Percentile of a sorted list
proc percentile {values share} {
  set index [expr {min([llength $values] - 1, int(ceil($share * [llength $values])) - 1)}]
  return [lindex $values [expr {max(0, $index)}]]
}

# Loss of slack from the tree stage to the routed wires, by kind
# Only endpoints that the tree stage held within 50 ps count,
# since the rest cannot come to need a buffer.
set near_limit 50.0
set losses {}
set matched 0
foreach item $slacks {
  lassign $item pin kind slack
  if {![dict exists $tree $pin]} {
    continue
  }
  incr matched
  set before [dict get $tree $pin]
  if {$before > $near_limit} {
    continue
  }
  dict lappend losses $kind [expr {$before - $slack}]
  dict lappend losses all [expr {$before - $slack}]
}
if {$matched == 0} {
  stop "no endpoint is in both stages"
}
set report [open $out/loss.txt w]
puts $report [format "%-18s %7s %7s %7s %7s %7s %7s" kind endpoints mean p50 p90 p99 max]
dict for {kind values} $losses {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set line [format "%-18s %7d %7.1f %7.1f %7.1f %7.1f %7.1f" $kind [llength $values] $mean \
    [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.99] [lindex $values end]]
  puts $report $line
  progress $line
}
close $report
progress "$matched endpoints in both stages, those within $near_limit ps at the tree stage compared, in $out/loss.txt"
