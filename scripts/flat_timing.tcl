# Flat timing of the top and its eight bank copies

set corner $::env(FLAT_CORNER)
set bank_out $::env(FLAT_BANK_OUT)
set hub_out $::env(FLAT_HUB_OUT)
set reports $::env(FLAT_REPORTS)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
file mkdir $reports

proc progress {message} {
  puts "flat_timing: $message"
}

# Stop on anything that keeps the run from measuring
proc stop {message} {
  puts "flat_timing: FAIL $message"
  exit 2
}

proc write_file {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

proc ps {value} {
  format %.1f $value
}

# Check the inputs
set bank_netlist $bank_out/layout/final.v
set hub_netlist $hub_out/layout/final.v
set bank_spef $bank_out/parasitics/$corner.spef
set hub_spef $hub_out/parasitics/$corner.spef
foreach file [list $bank_netlist $hub_netlist $bank_spef $hub_spef $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Check that each SPEF describes its own level
# A SPEF of the wrong level still annotates the nets whose names happen to
# match, so the design name in its header is compared first.
proc spef_header {file} {
  set channel [open $file]
  set header [dict create design "" date ""]
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    if {[regexp {^\*(DESIGN|DATE)\s+"?([^"]*)"?} $text -> key value]} {
      dict set header [string tolower $key] [string trim $value]
    }
  }
  close $channel
  return $header
}
set summary [dict create corner $corner]
foreach {file level} [list $hub_spef hub $bank_spef bank] {
  set header [spef_header $file]
  if {[dict get $header design] ne $level} {
    stop "$file describes design '[dict get $header design]', expected $level"
  }
  dict set summary ${level}_spef $file
  dict set summary ${level}_spef_date [dict get $header date]
}
progress "corner $corner, top $hub_out, bank $bank_out"

# Read the libraries of the corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Link the top over the bank's own netlist
read_verilog $bank_netlist
read_verilog $hub_netlist
if {![link_design -no_black_boxes hub]} {
  stop "the top does not link against the bank's netlist and the libraries"
}
set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == bank" *] {get_full_name $cell}]]
set expected {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
if {$banks ne $expected} {
  stop "bank instances are {$banks}, expected {$expected}"
}
progress "linked [llength [get_cells -hierarchical *]] instances, banks [join $banks {, }]"

# Annotate the top, then each bank copy by its instance path
if {[catch {read_spef $hub_spef} message]} {
  stop "can't read $hub_spef: $message"
}
foreach bank $banks {
  if {[catch {read_spef -path $bank $bank_spef} message]} {
    stop "can't read $bank_spef for $bank: $message"
  }
}

# Count drivers without parasitics
# Drivers of nets with no load (adder CON outputs, unused mesh data bits)
# have nothing to extract and are left out of the count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  stop "no count in the annotation report"
}
set unannotated {}
set dangling 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  set loads -1
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
    set loads 0
  }
  if {$driver eq ""} {
    stop "unannotated driver $name is not in the design"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net]]
  }
  if {$loads <= 0} {
    incr dangling
    continue
  }
  lappend unannotated $name
}
progress "[llength $unannotated] unannotated drivers with loads, $dangling without ($listed listed)"
set unannotated_by_level {}
foreach name $unannotated {
  dict incr unannotated_by_level [expr {[regexp {^(u_bank\d)/} $name -> copy] ? $copy : "hub"}]
}
dict set summary unannotated_drivers [llength $unannotated]
write_file $reports/unannotated.txt [join $unannotated \n]\n
if {[llength $unannotated] > $unannotated_limit} {
  stop "[llength $unannotated] drivers with loads have no parasitics (by level: $unannotated_by_level), limit $unannotated_limit"
}

# Keep the clock uncertainties that the constraints set
# The timer has no query for them, and the port budgets leave them out.
rename set_clock_uncertainty set_clock_uncertainty_sdc
proc set_clock_uncertainty {args} {
  set sides [lmap side {setup hold} {expr {"-$side" in $args ? $side : [continue]}}]
  foreach side [expr {[llength $sides] ? $sides : {setup hold}}] {
    set ::uncertainty($side) [lindex $args end-1]
  }
  uplevel 1 [list set_clock_uncertainty_sdc {*}$args]
}

# Constrain the functional mode
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# Derate the register files by 10% as the bank's own constraints do.
# They have only a typical view, and the top's constraints hold no such
# line because the top has no register file of its own.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
progress "constraints read in mode func, clocks propagated"

# Report the worst paths of both kinds
foreach {side kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no $kind paths found"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  dict set summary ${kind}_slack_ps [ps $slack]
  dict set summary ${kind}_tns_ps [ps [total_negative_slack -$side]]
  dict set summary ${kind}_failing_endpoints $failing
  dict set summary ${kind}_worst_start [get_full_name [get_property $worst startpoint]]
  dict set summary ${kind}_worst_end [get_full_name [get_property $worst endpoint]]
  progress "$kind: worst slack [ps $slack] ps, $failing failing endpoints"
  progress "$kind: worst path [dict get $summary ${kind}_worst_start] -> [dict get $summary ${kind}_worst_end]"
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1
  }
  write_file $reports/$kind.rpt $text
}

# Time setup without the lockup latches
# The latches borrow, so the worst setup slack above reads 0 ps. Here the
# paths start at inputs and at registers other than latches, given as a
# -from list because the timer has no exclusion, and endpoints at a latch
# are dropped. Each latch's borrow is read from its own setup report.
proc pin_owner {pin} {
  regsub {/[^/]*$} [get_full_name $pin] {}
}

proc at_latch {pin} {
  dict exists $::latch_cells [pin_owner $pin]
}

if {$corner eq "SS"} {
  set latch_cells [dict create]
  foreach cell [all_registers -level_sensitive] {
    dict set latch_cells [get_full_name $cell] [get_property $cell ref_name]
  }
  set lockups [llength [lsearch -all [dict keys $latch_cells] scan_lockup_*]]
  progress "[dict size $latch_cells] latches, $lockups of them scan lockup latches"
  dict set summary latches [dict size $latch_cells]

  set starts [all_inputs -no_clocks]
  foreach pin [all_registers -clock_pins] {
    if {![at_latch $pin]} {
      lappend starts $pin
    }
  }

  # Keep one path more than there are latches in each group, so that a
  # group headed by every latch still yields a latch-free path.
  set count [expr {[dict size $latch_cells] + 1}]
  set worst ""
  foreach path [find_timing_paths -path_delay max -from $starts -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    if {![at_latch [get_property $path startpoint]] && ![at_latch [get_property $path endpoint]]} {
      set worst $path
      break
    }
  }
  if {$worst eq ""} {
    stop "no setup path without a latch found"
  }
  set failing 0
  foreach path [find_timing_paths -path_delay max -from $starts -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0 && ![at_latch [get_property $path startpoint]] && ![at_latch [get_property $path endpoint]]} {
      incr failing
    }
  }
  dict set summary setup_latch_free_slack_ps [ps [get_property $worst slack]]
  dict set summary setup_latch_free_failing_endpoints $failing
  dict set summary setup_latch_free_worst_start [get_full_name [get_property $worst startpoint]]
  dict set summary setup_latch_free_worst_end [get_full_name [get_property $worst endpoint]]
  progress "setup without latches: worst slack [dict get $summary setup_latch_free_slack_ps] ps, $failing failing endpoints"
  progress "setup without latches: worst path [dict get $summary setup_latch_free_worst_start] -> [dict get $summary setup_latch_free_worst_end]"
  with_output_to_variable text {
    report_checks -path_delay max -from $starts -to [get_property $worst endpoint] -format full_clock_expanded -digits 1
  }
  write_file $reports/setup_latch_free.rpt $text

  # Read the borrow of each latch and data edge
  set borrows {}
  set table "latch\tedge\tborrow_ps\tmax_borrow_ps\n"
  foreach pin [all_registers -level_sensitive -data_pins] {
    foreach edge {rise fall} {
      with_output_to_variable text {
        report_checks -path_delay max -${edge}_to $pin -group_path_count 1 -endpoint_path_count 1 -format full -digits 3
      }
      if {[string match "*No paths found*" $text]} {
        continue
      }
      if {![regexp {max time borrow\s+(-?[0-9.]+)} $text -> limit] ||
          ![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrow]} {
        stop "no borrow in the $edge setup report of [pin_owner $pin]"
      }
      lappend borrows [list [pin_owner $pin] $edge $borrow $limit]
      append table "[pin_owner $pin]\t$edge\t$borrow\t$limit\n"
    }
  }
  write_file $reports/borrow.tsv $table
  if {[llength $borrows] > 0} {
    lassign [lindex [lsort -real -decreasing -index 2 $borrows] 0] latch edge borrow limit
    set timed [llength [lsort -unique [lmap item $borrows {lindex $item 0}]]]
    dict set summary latch_borrow_ps [ps $borrow]
    dict set summary latch_borrow_max_ps [ps $limit]
    dict set summary latch_borrow_at $latch
    progress "largest borrow [ps $borrow] ps of at most [ps $limit] ps at $latch ($edge), $timed latches timed"
  } else {
    progress "no latch has a setup path, none borrows"
  }
}

# Collect the clock arrival at every register and register file
# Latencies are in ps from the clock's rising edge at its port, early and
# late with the derates, one sink for each clock pin of a register.
set memories [get_cells -hierarchical -quiet -filter "is_memory == 1" *]
set memory_clock_pins {}
foreach pin [get_pins -quiet -of_objects $memories] {
  if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
    lappend memory_clock_pins $pin
  }
}
set unclocked [lmap pin [all_registers -clock_pins] {expr {[llength [get_property $pin clocks]] ? [continue] : [get_full_name $pin]}}]
if {[llength $unclocked] > 0} {
  stop "[llength $unclocked] register clock pins get no clock, such as [lindex $unclocked 0]"
}
set latencies {}
foreach clock {core_clk ring_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach pin $memory_clock_pins {
    if {$clock in [lmap reaching [get_property $pin clocks] {get_full_name $reaching}]} {
      lappend pins $pin
    }
  }
  set seen {}
  foreach pin $pins {
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      stop "[get_full_name $pin] has no $clock arrival"
    }
    set cell [get_property $pin instance]
    set name [get_full_name $pin]
    set group hub
    regexp {^(u_bank\d)/} $name -> group
    set kind [expr {[get_property $cell is_macro] || [get_property $cell is_memory] ? "macro" : "flop"}]
    dict lappend latencies $clock [list $name $group $kind $early $late]
  }
}
if {![dict exists $latencies core_clk]} {
  stop "core_clk reaches no register"
}

# Measure core_clk insertion and spread over every sink
set sinks [dict get $latencies core_clk]
set lates [lmap sink $sinks {lindex $sink 4}]
set latest [lindex [lsort -real -index 4 $sinks] end]
set earliest [lindex [lsort -real -index 4 $sinks] 0]
set insertion [tcl::mathfunc::max {*}$lates]
set spread [expr {$insertion - [tcl::mathfunc::min {*}$lates]}]
set derated_spread [expr {$insertion - [tcl::mathfunc::min {*}[lmap sink $sinks {lindex $sink 3}]]}]
set macro_pins [llength [lsearch -all -index 2 $sinks macro]]
dict set summary clock_sinks [llength $sinks]
dict set summary clock_macro_pins $macro_pins
dict set summary clock_insertion_ps [ps $insertion]
dict set summary clock_spread_ps [ps $spread]
dict set summary clock_spread_early_to_late_ps [ps $derated_spread]
dict set summary clock_latest [lindex $latest 0]
dict set summary clock_earliest [lindex $earliest 0]
progress "core_clk: [llength $sinks] sinks, $macro_pins of them on register files"
progress "core_clk: insertion [ps $insertion] ps at [lindex $latest 0]"
progress "core_clk: spread [ps $spread] ps down to [lindex $earliest 0], [ps $derated_spread] ps from the earliest early arrival"

# Tabulate arrivals by level and bank
set table "clock\tgroup\tkind\tsinks\tearly_min_ps\tlate_max_ps\tlate_mean_ps\n"
set means {}
foreach clock [dict keys $latencies] {
  set groups {}
  foreach sink [dict get $latencies $clock] {
    lassign $sink name group kind early late
    dict lappend groups [list $group $kind] [list $early $late]
  }
  foreach key [lsort [dict keys $groups]] {
    set values [dict get $groups $key]
    set earlies [lmap value $values {lindex $value 0}]
    set lates [lmap value $values {lindex $value 1}]
    set early_mean [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}]
    set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    append table [join [list $clock {*}$key [llength $values] [ps [tcl::mathfunc::min {*}$earlies]] \
      [ps [tcl::mathfunc::max {*}$lates]] [ps $late_mean]] \t]\n
    if {[lindex $key 1] eq "flop"} {
      dict set means $clock [lindex $key 0] [list $early_mean $late_mean]
    }
  }
}
write_file $reports/clock.tsv $table
with_output_to_variable text {
  report_clock_latency -clock core_clk -digits 1
  report_clock_skew -clock core_clk -digits 1
}
write_file $reports/clock.rpt $text

# Find the worst path of one kind among the given options
proc worst_path {side options} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$options] 0
}

# Measure the bus segments of each bank
# Segment 1 ends at the request station, 2 runs from it into the bank,
# 3 leaves the bank for the response station and 4 starts there.
set segment_table "bank\tsegment\tside\tslack_ps\tstartpoint\tendpoint\n"
set segment_worst {}
foreach bank $banks {
  set index [string range $bank end end]
  set request_flops [get_cells -quiet -filter "is_sequential == 1" "g_station\\\[$index\\\].u_station.request_out_*"]
  set response_flops [get_cells -quiet -filter "is_sequential == 1" "g_station\\\[$index\\\].u_station.response_out_*"]
  if {[llength $request_flops] == 0 || [llength $response_flops] == 0} {
    stop "no station registers found for $bank"
  }
  set request_inputs [get_pins -of_objects $request_flops -filter "lib_pin_name == D"]
  # End segment 4 at data inputs only, because the station registers also
  # feed the scan chain, whose hold paths are no part of the bus.
  set response_outputs [get_pins -of_objects $response_flops -filter "direction == output"]
  set captures {}
  foreach pin [get_fanout -from $response_outputs -endpoints_only] {
    if {[get_property $pin name] eq "D"} {
      lappend captures $pin
    }
  }
  set options [dict create \
    1 [list -to $request_inputs] \
    2 [list -through [get_pins $bank/req_*]] \
    3 [list -through [get_pins $bank/rsp_*]] \
    4 [list -from $response_flops -to $captures]]
  foreach segment {1 2 3 4} {
    foreach side {max min} {
      set path [worst_path $side [dict get $options $segment]]
      if {$path eq ""} {
        stop "no [expr {$side eq "max" ? "setup" : "hold"}] path found for segment $segment of $bank"
      }
      set slack [get_property $path slack]
      append segment_table [join [list $bank $segment $side [ps $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]\n
      if {![dict exists $segment_worst $segment $side] || $slack < [lindex [dict get $segment_worst $segment $side] 0]} {
        dict set segment_worst $segment $side [list $slack $bank]
      }
    }
  }
}
write_file $reports/segments.tsv $segment_table
dict for {segment sides} $segment_worst {
  lassign [dict get $sides max] setup setup_bank
  lassign [dict get $sides min] hold hold_bank
  progress "segment $segment: worst setup [ps $setup] ps ($setup_bank), worst hold [ps $hold] ps ($hold_bank)"
}

# Read the bank's port budgets in the functional mode
# Each [[timing.port]] table gives port patterns and the least and largest
# outside delay in ns. A table without modes holds in every mode.
# The grade's configuration comes first, so that its bus entries are found
# ahead of the shared ones.
set entries {}
foreach file $::env(FLAT_PORT_BUDGETS) {
  set entry ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*\[} $line]} {
      lappend entries $entry
      set entry [expr {[regexp {^\s*\[\[timing\.port\]\]} $line] ? [dict create modes func] : ""}]
    } elseif {$entry ne "" && [regexp {^\s*(name|modes)\s*=\s*\[(.*)\]} $line -> key value]} {
      dict set entry $key [regexp -all -inline {[^\s",]+} $value]
    } elseif {$entry ne "" && [regexp {^\s*(input|output)_ns\s*=\s*\[\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> key low high]} {
      dict set entry $key [list [expr {$low * 1000.0}] [expr {$high * 1000.0}]]
    }
  }
  lappend entries $entry
  close $channel
}
set budgets [lmap entry $entries {expr {[dict exists $entry name] && "func" in [dict get $entry modes] ? $entry : [continue]}}]
if {[llength $budgets] == 0} {
  stop "no functional port budgets in $::env(FLAT_PORT_BUDGETS)"
}

proc budget_of {port direction} {
  foreach entry $::budgets {
    foreach pattern [dict get $entry name] {
      if {[string match $pattern $port]} {
        return [expr {[dict exists $entry $direction] ? [dict get $entry $direction] : ""}]
      }
    }
  }
  return ""
}

# Compare what each bank port sees outside with its budget
# An input's outside share is its arrival at the cells inside the bank, from
# the bank's mean register clock arrival. An output's is the rest of the
# cycle after the required time at its driver inside the bank. Both count
# the few micrometres of wire inside the partition as outside, which errs on
# the safe side.
if {![info exists uncertainty(setup)] || ![info exists uncertainty(hold)]} {
  stop "the constraints set no setup and hold uncertainty"
}
proc extreme {pin kind side} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${kind}_${side}_$edge]
    if {$value ne "" && abs($value) < 1e9} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return ""
  }
  set late [expr {($kind eq "arrival") == ($side eq "max")}]
  tcl::mathfunc::[expr {$late ? "max" : "min"}] {*}$values
}
set port_table "bank\tport\tdirection\tclock\tside\toutside_ps\tbudget_ps\texceeded\n"
set port_worst {}
set exceeded {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    set group [regsub {\[\d+\]$} $port {}]
    set direction [get_property $pin direction]
    set budget [budget_of $group [expr {$direction eq "input" ? "input" : "output"}]]
    if {$budget eq ""} {
      continue
    }
    set boundary {}
    foreach other [get_pins -quiet -of_objects [get_nets -quiet $bank/$port]] {
      if {![get_property $other is_hierarchical] && [get_property $other direction] eq $direction} {
        lappend boundary $other
      }
    }
    if {[llength $boundary] == 0} {
      stop "$bank/$port reaches no cell inside the bank"
    }
    if {[llength [concat {*}[lmap other $boundary {get_property $other clocks}]]] > 0} {
      continue
    }
    set clocks [concat {*}[lmap other $boundary {get_property $other clock_domains}]]
    set clocks [lsort -unique [lmap clock $clocks {get_full_name $clock}]]
    if {[llength $clocks] == 0} {
      continue
    }
    if {[llength $clocks] > 1} {
      stop "$bank/$port carries more than one clock ([join $clocks {, }])"
    }
    set clock [lindex $clocks 0]
    if {![dict exists $means $clock $bank]} {
      stop "no register of $bank is clocked by $clock"
    }
    foreach side {max min} {
      set kind [expr {$direction eq "input" ? "arrival" : "required"}]
      set times [lmap other $boundary {expr {[set time [extreme $other $kind $side]] eq "" ? [continue] : $time}}]
      if {[llength $times] == 0} {
        continue
      }
      set late [expr {($kind eq "arrival") == ($side eq "max")}]
      set time [tcl::mathfunc::[expr {$late ? "max" : "min"}] {*}$times]
      # Take the late mean where the bank's clock launches the outside's
      # share of a setup path or captures it on a hold path.
      set reference [lindex [dict get $means $clock $bank] $late]
      if {$direction eq "input"} {
        set outside [expr {$time - $reference}]
      } elseif {$side eq "max"} {
        set period [get_property [get_clocks $clock] period]
        set outside [expr {$reference + $period - $uncertainty(setup) - $time}]
      } else {
        set outside [expr {$reference + $uncertainty(hold) - $time}]
      }
      set limit [lindex $budget [expr {$side eq "max" ? 1 : 0}]]
      set margin [expr {$side eq "max" ? $limit - $outside : $outside - $limit}]
      append port_table [join [list $bank $port $direction $clock $side [ps $outside] [ps $limit] [expr {$margin < 0}]] \t]\n
      set key [list $group $side]
      if {![dict exists $port_worst $key] || $margin < [lindex [dict get $port_worst $key] 0]} {
        dict set port_worst $key [list $margin $outside $limit $bank/$port]
      }
      if {$margin < 0 && ($side eq "min" || $corner eq "SS")} {
        lappend exceeded "$bank/$port $side [ps $outside] ps"
      }
    }
  }
}
write_file $reports/ports.tsv $port_table
if {[dict size $port_worst] == 0} {
  stop "no bank port has a timed path"
}
progress "[llength $exceeded] bank pins beyond their budget[expr {[llength $exceeded] ? ": [join [lrange $exceeded 0 9] {, }]" : ""}]"

# Write the figures
set text ""
dict for {key value} $summary {
  append text "$key\t$value\n"
}
write_file $reports/summary.tsv $text

# Judge the items of this corner
# Setup and the outside maximum are judged at the slow corner, hold, the
# outside minimum, insertion and spread at every corner.
set failures 0
proc verdict {item pass figure limit} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "flat_timing: [expr {$pass ? "PASS" : "FAIL"}] $item $figure (limit $limit)"
}
set slow [expr {$corner eq "SS"}]
set limits [dict create insertion $::env(FLAT_INSERTION_LIMIT) spread $::env(FLAT_SKEW_LIMIT)]
if {$slow} {
  set slack [dict get $summary setup_slack_ps]
  verdict "setup $corner" [expr {$slack >= 0}] "$slack ps" "0 ps"
  set slack [dict get $summary setup_latch_free_slack_ps]
  verdict "setup without latches $corner" [expr {$slack >= 0}] "$slack ps, [dict get $summary setup_latch_free_failing_endpoints] failing endpoints" "0 ps"
}
set slack [dict get $summary hold_slack_ps]
verdict "hold $corner" [expr {$slack >= 0}] "$slack ps" "0 ps"
verdict "core_clk insertion $corner" [expr {$insertion <= [dict get $limits insertion]}] "[ps $insertion] ps" "[dict get $limits insertion] ps"
verdict "core_clk skew $corner" [expr {$spread <= [dict get $limits spread]}] "[ps $spread] ps" "[dict get $limits spread] ps"
dict for {segment sides} $segment_worst {
  foreach side [expr {$slow ? {max min} : {min}}] {
    lassign [dict get $sides $side] slack bank
    verdict "segment $segment [expr {$side eq "max" ? "setup" : "hold"}] $corner" [expr {$slack >= 0}] "[ps $slack] ps at $bank" "0 ps"
  }
}
dict for {key worst} $port_worst {
  lassign $key group side
  if {$side eq "max" && !$slow} {
    continue
  }
  lassign $worst margin outside limit where
  verdict "budget $group $side $corner" [expr {$margin >= 0}] "[ps $outside] ps at $where" "[ps $limit] ps"
}
exit [expr {$failures > 0}]
