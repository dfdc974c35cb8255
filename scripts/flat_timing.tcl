# Flat timing of the top and its eight bank copies

# Inputs come from the sign-off command's output folders of both levels
set corner $::env(FLAT_CORNER)
set bank_out $::env(FLAT_BANK_OUT)
set hub_out $::env(FLAT_HUB_OUT)
set report $::env(FLAT_REPORT)

puts "flat_timing: corner $corner"
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Read both netlists and link the top over the bank's own netlist
foreach netlist [list $bank_out/layout/final.v $hub_out/layout/final.v] {
  if {![file exists $netlist]} {
    puts "flat_timing: FAIL missing $netlist"
    exit 1
  }
  read_verilog $netlist
}
link_design hub

# Constrain the functional mode as sign-off does
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/hub.sdc
set_propagated_clock [all_clocks]

# Annotate the top, then each bank copy by its instance path
set banks [lsort [get_name [get_cells -filter "ref_name == bank" *]]]
if {[llength $banks] != 8} {
  puts "flat_timing: FAIL expected 8 bank instances, found [llength $banks]"
  exit 1
}
foreach spef [list $hub_out/parasitics/$corner.spef $bank_out/parasitics/$corner.spef] {
  if {![file exists $spef]} {
    puts "flat_timing: FAIL missing $spef"
    exit 1
  }
}
read_spef $hub_out/parasitics/$corner.spef
foreach bank $banks {
  read_spef -path $bank $bank_out/parasitics/$corner.spef
}

set channel [open $report w]

# Report setup and hold across both levels
proc worst {kind} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [format "%.1f" [expr {[get_property [lindex $paths 0] slack] * 1e12}]]
}
set setup [worst max]
set hold [worst min]
puts $channel "setup_slack_ps $setup"
puts $channel "hold_slack_ps $hold"
puts "flat_timing: setup $setup ps, hold $hold ps"

# Measure insertion to every register and macro clock pin of core_clk
set latencies {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend latencies [get_property $pin arrival_max_rise]
}
foreach pin [get_pins -hierarchical */rclk] {
  lappend latencies [get_property $pin arrival_max_rise]
}
set latencies [lmap value $latencies {expr {$value eq "" ? [continue] : $value * 1e12}}]
if {[llength $latencies] == 0} {
  puts "flat_timing: FAIL no clock pin arrivals"
  exit 1
}
set insertion [tcl::mathfunc::max {*}$latencies]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$latencies]}]
puts $channel [format "clock_insertion_ps %.1f" $insertion]
puts $channel [format "clock_spread_ps %.1f" $skew]
puts [format "flat_timing: %d clock pins, insertion %.1f ps, spread %.1f ps" [llength $latencies] $insertion $skew]

# Report each bus segment between a station and its bank
foreach bank $banks {
  foreach {label from to} [list \
      request  [get_pins -hierarchical g_station*request_out*/CLK] [get_pins $bank/req_*] \
      response [get_pins $bank/rsp_*] [get_pins -hierarchical g_station*response_out*/D]] {
    set paths [find_timing_paths -through $to -path_delay max -group_path_count 1]
    if {$label eq "response"} {
      set paths [find_timing_paths -through $from -path_delay max -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      puts $channel "segment $bank $label none"
      continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack] * 1e12}]
    puts $channel [format "segment %s %s %.1f" $bank $label $slack]
  }
}

report_checks -path_delay max -group_path_count 5 > $report.paths
close $channel
puts "flat_timing: wrote $report"
