# Setup without the lockup latches, by level

set level $::env(SETUP_LEVEL)
set mode $::env(SETUP_MODE)
set corner $::env(SETUP_CORNER)
set reports $::env(SETUP_REPORTS)
file mkdir $reports

proc progress {message} {
  puts "measure_setup: $message"
}

proc stop {message} {
  puts "measure_setup: FAIL $message"
  exit 2
}

proc ps {value} {
  format %.1f $value
}

proc write_file {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

# Check the inputs
set bank_out $::env(FLAT_BANK_OUT)
set hub_out $::env(FLAT_HUB_OUT)
switch $level {
  bank { set designs [list bank $bank_out] }
  hub { set designs [list hub $hub_out] }
  flat { set designs [list bank $bank_out hub $hub_out] }
  default { stop "unknown level '$level', expected bank, hub or flat" }
}
if {$mode ni {func shift}} {
  stop "unknown mode '$mode', expected func or shift"
}
set top [lindex $designs end-1]
set files [list $::env(SETUP_SDC) {*}$::env(SETUP_LIBS)]
foreach {design out} $designs {
  lappend files $out/layout/final.v $out/parasitics/$corner.spef
}
foreach file $files {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Check that each SPEF describes its own level
foreach {design out} $designs {
  set channel [open $out/parasitics/$corner.spef]
  set name ""
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DESIGN\s+"?([^"]*)"?} $text -> name
  }
  close $channel
  if {[string trim $name] ne $design} {
    stop "$out/parasitics/$corner.spef describes design '[string trim $name]', expected $design"
  }
}
progress "$level, mode $mode, corner $corner, [join [lmap {design out} $designs {set out}] { and }]"

# Link the level
foreach lib $::env(SETUP_LIBS) {
  read_liberty $lib
}
foreach {design out} $designs {
  read_verilog $out/layout/final.v
}
if {![link_design -no_black_boxes $top]} {
  stop "$top does not link against [expr {$level eq "flat" ? "the bank's netlist and " : ""}]the libraries"
}

# Annotate the level, and in the flat design each bank copy by its path
set spef [dict get $designs $top]/parasitics/$corner.spef
if {[catch {read_spef $spef} message]} {
  stop "can't read $spef: $message"
}
if {$level eq "flat"} {
  set banks [lmap cell [get_cells -quiet -filter "ref_name == bank" *] {get_full_name $cell}]
  if {[llength $banks] == 0} {
    stop "no bank instance in the top"
  }
  set spef $bank_out/parasitics/$corner.spef
  foreach bank $banks {
    if {[catch {read_spef -path $bank $spef} message]} {
      stop "can't read $spef for $bank: $message"
    }
  }
  progress "linked [llength [get_cells -hierarchical *]] instances, [llength $banks] banks annotated"
} else {
  progress "linked [llength [get_cells *]] instances, parasitics from $spef"
}

# Constrain the mode with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SETUP_SDC)
set_propagated_clock [all_clocks]
# Derate the register files of the flat design as the bank's own
# constraints do, since the top's hold no such line.
if {$level eq "flat"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# Find the latches
set latches [dict create]
foreach cell [all_registers -level_sensitive] {
  dict set latches [get_full_name $cell] [get_property $cell ref_name]
}
set lockups [llength [lsearch -all [dict keys $latches] scan_lockup_*]]
progress "[dict size $latches] latches, $lockups of them scan lockup latches"
if {[dict size $latches] > $lockups} {
  progress "other latches: [join [lsearch -all -inline -not [dict keys $latches] scan_lockup_*] {, }]"
}

proc owner {pin} {
  regsub {/[^/]*$} [get_full_name $pin] {}
}

proc at_latch {pin} {
  dict exists $::latches [owner $pin]
}

# Report the worst setup path of all
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  stop "no setup paths found"
}
set worst [lindex $paths 0]
set all_slack [get_property $worst slack]
progress "setup, every path: worst slack [ps $all_slack] ps, [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"

# Start the latch-free paths at inputs and at registers other than latches
# They are given as a -from list because the timer has no exclusion.
# Endpoints at a latch are dropped from the results below.
set starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
  if {![at_latch $pin]} {
    lappend starts $pin
  }
}
progress "[llength $starts] startpoints without the latches"

# Find the worst latch-free setup path
# Each path group may have every latch at its head, so that many paths
# and one more are kept.
set count [expr {[dict size $latches] + 1}]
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
set slack [get_property $worst slack]
set worst_start [get_full_name [get_property $worst startpoint]]
set worst_end [get_full_name [get_property $worst endpoint]]

# Count the failing latch-free endpoints
set failing 0
foreach path [find_timing_paths -path_delay max -from $starts -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
  if {[get_property $path slack] < 0 && ![at_latch [get_property $path startpoint]] && ![at_latch [get_property $path endpoint]]} {
    incr failing
  }
}
progress "setup without latches: worst slack [ps $slack] ps, $failing failing endpoints"
progress "setup without latches: worst path $worst_start -> $worst_end"
with_output_to_variable text {
  report_checks -path_delay max -from $starts -to [get_property $worst endpoint] -format full_clock_expanded -digits 1
}
write_file $reports/setup.rpt $text

# Read each latch's borrow from its setup report
# One report a latch and data edge gives the latest arrival of that edge.
# The timer prints the borrow and its largest allowed value after the path.
set borrows {}
set untimed {}
set table "latch\tedge\tborrow_ps\tmax_borrow_ps\n"
foreach pin [all_registers -level_sensitive -data_pins] {
  set latch [owner $pin]
  set timed 0
  foreach edge {rise fall} {
    with_output_to_variable text {
      report_checks -path_delay max -${edge}_to $pin -group_path_count 1 -endpoint_path_count 1 -format full -digits 3
    }
    if {[string match "*No paths found*" $text]} {
      continue
    }
    if {![regexp {max time borrow\s+(-?[0-9.]+)} $text -> limit] ||
        ![regexp {actual time borrow\s+(-?[0-9.]+)} $text -> borrow]} {
      stop "no borrow in the $edge setup report of $latch"
    }
    set timed 1
    lappend borrows [list $latch $edge $borrow $limit]
    append table "$latch\t$edge\t$borrow\t$limit\n"
  }
  if {!$timed} {
    lappend untimed $latch
  }
}
write_file $reports/borrow.tsv $table
if {[llength $borrows] > 0} {
  lassign [lindex [lsort -real -decreasing -index 2 $borrows] 0] latch edge borrow limit
  set timed_latches [expr {[dict size $latches] - [llength $untimed]}]
  progress "largest borrow [ps $borrow] ps of at most [ps $limit] ps at $latch ($edge), $timed_latches latches timed"
} elseif {[dict size $latches] > 0} {
  progress "no latch has a setup path, none borrows"
} else {
  progress "no latch, none borrows"
}
if {[llength $untimed] > 0 && [llength $borrows] > 0} {
  progress "[llength $untimed] latches without a setup path, such as [lindex $untimed 0]"
}

# Judge the latch-free setup
set pass [expr {$slack >= 0}]
puts "measure_setup: [expr {$pass ? "PASS" : "FAIL"}] $level $mode setup without latches [ps $slack] ps, $failing failing endpoints (limit 0 ps)"
exit [expr {!$pass}]
