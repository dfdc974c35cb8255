# Placed database check

set failures 0
proc fail {message} {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

# Load the design
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set mode $::env(SIGNOFF_MODE)
puts "check_placed: [$block getName] in mode $mode"

# Make every query of the constraints find something
# A query that matches nothing would otherwise drop its constraint with a
# warning only.
set unmatched {}
set queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  foreach space {:: ::sta::} {
    if {[info commands $space$query] ne ""} {
      lappend queries $space$query
    }
  }
}
foreach query $queries {
  rename $query ${query}_strict
  proc $query {args} [string map [list QUERY $query] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {[llength [QUERY_strict {*}$options -quiet $pattern]] == 0} {
          lappend ::unmatched "[namespace tail QUERY] $pattern"
        }
      }
    }
    return [QUERY_strict {*}$args]
  }]
}
# The constraints are sourced, not read, so that their queries go through
# the wrappers above.
source $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename ${query}_strict $query
}
foreach entry $unmatched {
  fail "constraint matches nothing: $entry"
}
puts "check_placed: [llength $unmatched] constraints match nothing"

# Find unconstrained endpoints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report [file join $::env(CHECK_REPORTS) check_setup.$mode.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set text [read [set channel [open $report]]]
close $channel
if {[regexp -line {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?} $text -> count]} {
  fail "$count unconstrained endpoints (see $report)"
} elseif {[regexp -nocase {unconstrained} $text]} {
  fail "unconstrained endpoints (see $report)"
}
if {[regexp -nocase {no clock|unclocked} $text]} {
  fail "registers without a clock (see $report)"
}
puts "check_placed: setup check written to $report"

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni $::env(CHECK_MACRO_ORIENTATIONS)} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set rect [$other getBBox]
    if {[$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax] &&
        [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "check_placed: [llength $macros] macros checked"

# Check cell legality
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}

# Check the supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] further supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply grid $net: $message"
  }
}

if {$failures > 0} {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: PASS"
