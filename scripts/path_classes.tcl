# Worst setup path of each path class

set level $::env(CLASSES_LEVEL)
set out $::env(CLASSES_OUT)
file mkdir $out

# Remove the level's old results and the table, so that a failed run
# leaves none behind
file delete $out/$level.tsv $out/$level.rpt $out/classes.rst

proc progress {message} {
  puts "path_classes: $message"
}

# Stop on anything that keeps a class from being measured
proc stop {message} {
  puts "path_classes: FAIL $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc ps {value} {
  format %.1f $value
}

proc write_file {name text} {
  set channel [open $name w]
  puts -nonewline $channel $text
  close $channel
}

proc read_table {name} {
  if {![file readable $name]} {
    stop "missing input $name"
  }
  set channel [open $name]
  set rows [lmap line [split [string trim [read $channel]] \n] {split $line \t}]
  close $channel
  return $rows
}

# Keep every class line for the level's table
set columns [list class name period_ps slack_ps startpoint endpoint path source]
set source ""
set rows {}

proc record {class name period slack start end path} {
  lappend ::rows [list $class $name $period [expr {[string is double -strict $slack] ? [ps $slack] : $slack}] $start $end $path $::source]
  if {$slack eq "not run"} {
    progress "class $class $name: not run ($path)"
  } else {
    progress "class $class $name: [ps $slack] ps, $start -> $end ($path)"
  }
}

proc write_rows {name} {
  set text "[join $::columns \t]\n"
  foreach row $::rows {
    append text "[join $row \t]\n"
  }
  write_file $name $text
}

if {$level ni {bank hub flat}} {
  stop "unknown level '$level', expected bank, hub or flat"
}

# Read the flat classes and write the table
# The flat classes come from a flat timing run at SS. Without one they are
# marked as not run, so that no figure of an older run passes for a new one.
if {$level eq "flat"} {
  set levels [dict create]
  foreach part {bank hub} {
    set table [read_table $out/$part.tsv]
    if {[lindex $table 0] ne $columns} {
      stop "$out/$part.tsv has no class table header"
    }
    dict set levels $part [lrange $table 1 end]
  }
  set periods [lsort -unique [lmap row [concat {*}[dict values $levels]] {lindex $row 2}]]
  if {[llength $periods] != 1} {
    stop "the levels were timed at different core periods ([join $periods {, }] ps)"
  }
  set period [lindex $periods 0]

  set flat ""
  if {[info exists ::env(CLASSES_FLAT)]} {
    set flat [string trim $::env(CLASSES_FLAT)]
  }
  if {$flat eq ""} {
    set source ""
    record 5 "bus segments" $period "not run" "" "" "no flat timing given"
    record 7 "flat without lockup latches" $period "not run" "" "" "no flat timing given"
  } else {
    set reports $flat/SS
    set source $reports
    progress "flat timing from $reports"

    # Check that the flat run used the same core period
    # The capture edge of its latch-free setup path is one period after launch.
    set name $reports/setup_latch_free.rpt
    if {![file readable $name]} {
      stop "missing input $name"
    }
    set channel [open $name]
    set text [read $channel]
    close $channel
    set edges [regexp -all -inline -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock core_clk \(rise edge\)} $text]
    if {[llength $edges] != 4} {
      stop "no launch and capture edge of core_clk in $name"
    }
    set flat_period [expr {[lindex $edges 3] - [lindex $edges 1]}]
    if {abs($flat_period - $period) > 0.05} {
      stop "the flat run timed core_clk at [ps $flat_period] ps, the levels at $period ps"
    }

    # Take the worst setup of the four segments of every bus
    # Segments 1 and 4 run between the strip and the stations, segment 2
    # from the request station into the bank and segment 3 from the bank to
    # the response station.
    set segments [dict create]
    set table [read_table $reports/segments.tsv]
    if {[lindex $table 0] ne {bank segment side slack_ps startpoint endpoint}} {
      stop "$reports/segments.tsv has no segment table header"
    }
    foreach row [lrange $table 1 end] {
      lassign $row bank segment side slack start end
      if {$side ne "max"} {
        continue
      }
      if {![dict exists $segments $segment] || $slack < [lindex [dict get $segments $segment] 0]} {
        dict set segments $segment [list $slack $start $end $bank]
      }
    }
    if {[lsort [dict keys $segments]] ne {1 2 3 4}} {
      stop "no setup slack of segments 1 to 4 in $reports/segments.tsv"
    }
    set worst_segment 1
    foreach segment {2 3 4} {
      if {[lindex [dict get $segments $segment] 0] < [lindex [dict get $segments $worst_segment] 0]} {
        set worst_segment $segment
      }
    }
    set worst [dict get $segments $worst_segment]
    set others [lmap segment {1 2 3 4} {expr {$segment == $worst_segment ? [continue] : "$segment: [lindex [dict get $segments $segment] 0]"}}]
    record 5 "bus segments" $period {*}[lrange $worst 0 2] \
      "segment $worst_segment of [lindex $worst 3]; the other segments' worst: [join $others {, }] ps"

    # Take the latch-free setup of the whole design
    set summary [dict create]
    foreach row [read_table $reports/summary.tsv] {
      dict set summary {*}$row
    }
    foreach key {setup_latch_free_slack_ps setup_latch_free_worst_start setup_latch_free_worst_end latch_borrow_ps latch_borrow_max_ps} {
      if {![dict exists $summary $key]} {
        stop "no $key in $reports/summary.tsv"
      }
    }
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp {([-0-9.]+)\s+data required time} $text -> required]} {
      stop "no arrival and required time in $name"
    }
    record 7 "flat without lockup latches" $period [dict get $summary setup_latch_free_slack_ps] \
      [dict get $summary setup_latch_free_worst_start] [dict get $summary setup_latch_free_worst_end] \
      "arrival $arrival, required $required ps, largest latch borrow [dict get $summary latch_borrow_ps] of [dict get $summary latch_borrow_max_ps] ps"
  }
  write_rows $out/flat.tsv

  # Write the table for a run record
  set all [concat {*}[dict values $levels] $rows]
  set order {1 2 3 4 5 6 7 8 rest worst}
  set text "Worst setup path of each class at a core period of $period ps, at SS in the functional mode.\n"
  append text "The bank is timed from [lindex [dict get $levels bank] 0 7], the top from [lindex [dict get $levels hub] 0 7]\n"
  append text "with the bank's slow view, and [expr {$source eq "" ? "the flat classes were not run" : "the flat classes come from $source"}].\n\n"
  append text ".. list-table::\n   :header-rows: 1\n\n"
  append text "   * - Class\n     - Worst slack (ps)\n     - Start\n     - End\n"
  foreach class $order {
    set row [lsearch -inline -index 0 $all $class]
    if {$row eq ""} {
      stop "no line of class $class"
    }
    lassign $row class name period slack start end path
    set label [expr {[string is integer $class] ? "$class, $name" : $name}]
    set figure [expr {$slack eq "not run" ? "not run" : [ps $slack]}]
    append text "   * - $label\n     - $figure\n"
    foreach pin [list $start $end] {
      append text [expr {$pin eq "" ? "     -\n" : "     - ``$pin``\n"}]
    }
  }
  write_file $out/classes.rst $text
  progress "table of [llength $order] lines in $out/classes.rst"
  exit 0
}

# Check the inputs of a level
set db [setting CLASSES_DB]
set sdc [setting CLASSES_SDC]
set libs [setting CLASSES_LIBS]
set mode [setting SIGNOFF_MODE]
set spef ""
if {[info exists ::env(CLASSES_SPEF)]} {
  set spef [string trim $::env(CLASSES_SPEF)]
}
set files [list $db $sdc {*}$libs]
if {$spef ne ""} {
  lappend files $spef
}
set is_def [string match *.def $db]
if {$is_def} {
  set lefs [setting CLASSES_LEFS]
  lappend files {*}$lefs
}
foreach file $files {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Check that the SPEF describes this level
if {$spef ne ""} {
  set channel [open $spef]
  set design ""
  for {set line 0} {$line < 20 && [gets $channel text] >= 0} {incr line} {
    regexp {^\*DESIGN\s+"?([^"]*)"?} $text -> design
  }
  close $channel
  if {[string trim $design] ne $level} {
    stop "$spef describes design '[string trim $design]', expected $level"
  }
}

# Read the level
foreach lib $libs {
  read_liberty $lib
}
if {$is_def} {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $db
} else {
  read_db $db
}
set source [expr {$spef ne "" ? "$db and $spef" : "$db with placement estimates"}]
set block [[ord::get_db_block] getName]
if {$block ne $level} {
  stop "$db holds design '$block', expected $level"
}
progress "$level from $db, [llength [get_cells *]] instances"

# Look for a clock tree
# Before the tree the clock port drives register clock pins itself.
set port_net [get_nets -quiet -of_objects [get_ports -quiet core_clk]]
if {$port_net eq ""} {
  stop "no net on the port core_clk"
}
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set direct 0
foreach pin [get_pins -quiet -of_objects $port_net] {
  if {[dict exists $sinks [get_full_name $pin]]} {
    incr direct
  }
}
set tree [expr {$direct == 0}]

# Keep the port delays that the constraints set
# The timer has no query for them. They are compared with the bus budget
# asked for below.
foreach command {set_input_delay set_output_delay} {
  rename $command ${command}_sdc
  proc $command {args} [format {
    set index [lsearch -exact $args -max]
    if {$index >= 0} {
      foreach object [lindex $args end] {
        if {[catch {get_full_name $object} name]} {
          set name [lmap port [get_ports -quiet $object] {get_full_name $port}]
        }
        foreach port $name {
          set ::port_delay($port) [lindex $args [expr {$index + 1}]]
        }
      }
    }
    uplevel 1 [list %s_sdc {*}$args]
  } $command]
}

# Constrain the mode
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    stop "can't read $spef: $message"
  }
} else {
  estimate_parasitics -placement
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set period [ps [get_property [get_clocks core_clk] period]]
progress "mode $mode, core_clk $period ps, [expr {$tree ? "clock tree, propagated clocks" : "no clock tree, ideal clocks"}],\
 [expr {$spef ne "" ? "parasitics from $spef" : "placement estimates"}]"

# Check the period and bus budget asked for
# Until the constraints read them, a run with other values would time the
# old ones and is stopped.
if {[info exists ::env(CORE_PERIOD_PS)] && $::env(CORE_PERIOD_PS) ne ""} {
  if {abs($period - $::env(CORE_PERIOD_PS)) > 0.05} {
    stop "CORE_PERIOD_PS is $::env(CORE_PERIOD_PS), but $sdc gives core_clk $period ps"
  }
}
if {$level eq "bank"} {
  set budgets {}
  foreach port [get_ports {req_* rsp_*}] {
    set name [get_full_name $port]
    if {[info exists port_delay($name)]} {
      lappend budgets $port_delay($name)
    }
  }
  set budgets [lsort -unique -real $budgets]
  if {[llength $budgets] == 0} {
    stop "$sdc sets no maximum delay on the bus ports"
  }
  progress "request and response budget [join $budgets {, }] ps"
  if {[info exists ::env(BANK_BUS_PS)] && $::env(BANK_BUS_PS) ne ""} {
    if {[llength $budgets] != 1 || abs([lindex $budgets 0] - $::env(BANK_BUS_PS)) > 0.05} {
      stop "BANK_BUS_PS is $::env(BANK_BUS_PS), but $sdc gives the bus ports [join $budgets {, }] ps"
    }
  }
}

# Summarize a path: cells, launch, arrival, required and the modules passed
proc summary {path} {
  set points [get_property $path points]
  set cells 0
  set modules {}
  foreach point [lrange $points 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    incr cells
    set instance [get_full_name [get_property $pin instance]]
    if {[regexp {^(.*)\.[^.]+$} $instance -> module] && $module ni $modules} {
      lappend modules $module
    }
  }
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set text "$cells cells from [ps $launch] to [ps $arrival] ps, required [ps [get_property $path required]] ps"
  if {[llength $modules] > 0} {
    append text ", through [join $modules { }]"
  }
  return $text
}

# Find the worst setup path over several queries
# Each query is a list of -from, -through and -to options.
proc worst_of {queries} {
  set worst ""
  foreach query $queries {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$query]
    set path [lindex $paths 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
      set worst $path
    }
  }
  return $worst
}

# Report a class by its worst path and keep the full report
set report ""
proc report_class {class name queries} {
  set path [worst_of $queries]
  if {$path eq ""} {
    stop "class $class $name has no setup path"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  record $class $name $::period [get_property $path slack] $start $end [summary $path]
  with_output_to_variable text {
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 1
  }
  append ::report "Class $class, $name\n$text\n"
}

proc owner {pin} {
  get_full_name [get_property $pin instance]
}

proc get_property_of {property object} {
  get_property $object $property
}

proc pin_name {pin} {
  get_property $pin lib_pin_name
}

# Select the objects whose name matches one of the patterns
# Every pattern must match, so that a misspelt one stops the run.
proc by_pattern {objects patterns what name} {
  set kept [dict create]
  foreach pattern $patterns {
    set found 0
    foreach object $objects {
      if {[string match $pattern [{*}$name $object]]} {
        dict set kept [get_full_name $object] $object
        incr found
      }
    }
    if {$found == 0} {
      stop "no $what matches $pattern"
    }
  }
  dict values $kept
}

# Leave out the flops' scan inputs, whose paths in the functional mode are
# the chain's and belong to no class
proc is_scan_input {pin} {
  expr {[get_property $pin lib_pin_name] eq "SI"}
}

proc names {pins} {
  set set [dict create]
  foreach pin $pins {
    dict set set [get_full_name $pin] 1
  }
  return $set
}

proc without {pins excluded} {
  lmap pin $pins {expr {[dict exists $excluded [get_full_name $pin]] ? [continue] : $pin}}
}

proc require {pins what} {
  if {[llength $pins] == 0} {
    stop "no $what"
  }
  return $pins
}

if {$level eq "bank"} {
  # Collect every endpoint with a setup check
  set endpoints {}
  set seen [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![dict exists $seen [get_full_name $pin]]} {
      dict set seen [get_full_name $pin] 1
      lappend endpoints $pin
    }
  }
  set internal_ends [lmap pin $endpoints {expr {[get_property $pin is_port] || [is_scan_input $pin] ? [continue] : $pin}}]
  set starts [all_registers -edge_triggered -clock_pins]
  progress "[llength $endpoints] endpoints, [llength $starts] register clock pins"

  # Find the register files and their write and read pins
  set macros [by_pattern [get_cells *] [setting CLASSES_MACRO] "register file" {get_property_of ref_name}]
  set macro_pins [get_pins -of_objects $macros]
  set write_pins [by_pattern $macro_pins [setting CLASSES_WRITE_PINS] "register file write pin" pin_name]
  set read_pins [by_pattern $macro_pins [setting CLASSES_READ_PIN] "register file read clock" pin_name]
  progress "[llength $macros] register files, [llength $write_pins] write pins"

  # Select the stage 6, decision and set state registers by name
  set stage6_ends [by_pattern $internal_ends [setting CLASSES_STAGE6] "stage 6 endpoint" owner]
  set decision_starts [by_pattern $starts [setting CLASSES_DECISION] "decision register" owner]
  set loop_ends [by_pattern $internal_ends [concat [setting CLASSES_DECISION] [setting CLASSES_SET_STATE]] \
    "decision loop endpoint" owner]
  progress "[llength $stage6_ends] stage 6 endpoints, [llength $decision_starts] decision registers, [llength $loop_ends] loop endpoints"

  # Select the bank's bus ports
  set inputs [by_pattern [all_inputs] [setting CLASSES_BANK_INPUTS] "bank input" get_full_name]
  set outputs [by_pattern [all_outputs] [setting CLASSES_BANK_OUTPUTS] "bank output" get_full_name]

  # Report the bank's classes
  report_class 1 "bank write data" [list [list -to $write_pins]]
  report_class 2 "SRAM read to stage 6" [list [list -from $read_pins -to $stage6_ends]]
  report_class 3 "decision loop" [list [list -to $loop_ends] [list -from $decision_starts -to $stage6_ends]]
  report_class 4 "bank ports" [list [list -from $inputs] [list -to $outputs]]

  # Report the rest of the bank's register paths
  # Stage 6 endpoints are reached from the register files and the decision
  # registers too, so only their other starts count here.
  set taken [names [concat $write_pins $loop_ends $stage6_ends]]
  set other_starts [without $starts [names [concat $read_pins $decision_starts]]]
  report_class rest "bank rest" [list [list -from $starts -to [without $internal_ends $taken]] \
    [list -from $other_starts -to $stage6_ends]]

  # Check that the classes hold the bank's worst path
  set worst [worst_of {{}}]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  set holder ""
  foreach row $rows {
    if {abs([lindex $row 3] - $slack) < 0.05} {
      set holder [lindex $row 0]
      break
    }
  }
  if {$holder eq ""} {
    stop "the bank's worst path, [ps $slack] ps from $start to $end, lies in no class"
  }
  record worst "bank worst, in class $holder" $period $slack $start $end [summary $worst]
}

if {$level eq "hub"} {
  # Select the top's registers, without the banks and the lockup latches
  set banks [require [get_cells -quiet -filter "ref_name == bank" *] "bank instance"]
  if {[llength [get_lib_cells -quiet */bank]] == 0} {
    stop "no timing view of the bank is read"
  }
  set excluded [dict create]
  foreach cell [concat $banks [all_registers -level_sensitive]] {
    dict set excluded [get_full_name $cell] 1
  }
  set starts [lmap pin [all_registers -edge_triggered -clock_pins] {expr {[dict exists $excluded [owner $pin]] ? [continue] : $pin}}]
  set ends [lmap pin [all_registers -edge_triggered -data_pins] {expr {[dict exists $excluded [owner $pin]] || [is_scan_input $pin] ? [continue] : $pin}}]
  require $starts "top register"
  progress "[llength $banks] banks, [llength $starts] top registers, [llength [all_registers -level_sensitive]] latches left out"

  # Select the mesh ports
  set mesh_inputs [by_pattern [all_inputs] [setting CLASSES_MESH] "mesh input" get_full_name]
  set mesh_outputs [by_pattern [all_outputs] [setting CLASSES_MESH] "mesh output" get_full_name]

  report_class 6 "top internal" [list [list -from $starts -to $ends]]
  report_class 8 "mesh ports" [list [list -from $mesh_inputs] [list -to $mesh_outputs]]
}

# Write the level's table and reports
write_rows $out/$level.tsv
write_file $out/$level.rpt $report
set below [llength [lmap row $rows {expr {[lindex $row 3] < 0 ? 1 : [continue]}}]]
progress "$level: [llength $rows] lines, $below below 0 ps, table $out/$level.tsv"
