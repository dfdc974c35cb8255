# Hold buffers of both final layouts

set bank_def $::env(MEASURE_BANK_DEF)
set hub_def $::env(MEASURE_HUB_DEF)
set limit $::env(HOLD_BUFFER_LIMIT)

proc progress {message} {
  puts "measure_hold: $message"
}

proc stop {message} {
  puts "measure_hold: FAIL $message"
  exit 2
}

foreach file [list $bank_def $hub_def {*}$::env(MEASURE_LEFS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
if {![string is double -strict $limit]} {
  stop "HOLD_BUFFER_LIMIT is '$limit', not a number"
}
foreach level {bank hub} {
  set variable HOLD_BUFFER_BUDGET_[string toupper $level]
  if {![info exists ::env($variable)] || ![string is integer -strict $::env($variable)]} {
    stop "$variable is not set to a count of cells"
  }
  set budget($level) $::env($variable)
}

# Read the cells' classes and sizes
foreach lef $::env(MEASURE_LEFS) {
  if {[catch {read_lef $lef} message]} {
    stop "can't read $lef: $message"
  }
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Read the design name and the components of a DEF
# Only the header and the components are read, because the top's whole
# layout takes a database of its own.
proc def_components {file} {
  set channel [open $file]
  set design ""
  set components {}
  set inside 0
  set statement ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design
      if {[regexp {^\s*COMPONENTS\s} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END COMPONENTS} $line]} {
      close $channel
      return [list $design $components]
    }
    append statement " $line"
    if {[string first ";" $line] < 0} {
      continue
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)(.*);} $statement -> name master rest]} {
      close $channel
      stop "can't read the component '[string trim $statement]' of $file"
    }
    lappend components [list $name $master [regexp {\+\s*(PLACED|FIXED)} $rest]]
    set statement ""
  }
  close $channel
  stop "no complete COMPONENTS section in $file"
}

# Count the placed cells and hold buffers of a level
# Placed cells are the components of LEF class CORE, tie cells included:
# every component but fill and decap cells (CORE SPACER), taps (CORE WELLTAP)
# and macros, the register files and the bank copies.
proc count_level {file blocks} {
  global db dbu
  lassign [def_components $file] design components
  if {$design eq ""} {
    stop "$file names no design"
  }
  set counts [dict create design $design components [llength $components] placed 0 area 0.0 \
    hold 0 eco_hold 0 unplaced 0 blocks 0]
  foreach component $components {
    lassign $component name master_name placed
    if {$master_name in $blocks} {
      dict incr counts blocks
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      stop "$file places $name as $master_name, which no LEF defines"
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    if {!$placed} {
      dict incr counts unplaced
      continue
    }
    dict incr counts placed
    dict set counts area [expr {[dict get $counts area] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^hold\d+$} $name]} {
      dict incr counts hold
    } elseif {[regexp {^eco_hold\d+$} $name]} {
      dict incr counts eco_hold
    }
  }
  if {[dict get $counts placed] == 0} {
    stop "$file has no placed standard cells"
  }
  if {[dict get $counts unplaced] > 0} {
    stop "$file has [dict get $counts unplaced] standard cells that are not placed"
  }
  return $counts
}

# Count both levels
# The top places copies of the bank's own design, which no LEF given here
# defines.
set bank [count_level $bank_def {}]
set bank_design [dict get $bank design]
set hub [count_level $hub_def [list $bank_design]]
if {[dict get $hub blocks] == 0} {
  stop "$hub_def places no copy of $bank_design from $bank_def"
}
progress "bank $bank_design from $bank_def, top [dict get $hub design] from $hub_def with\
  [dict get $hub blocks] copies of $bank_design"

# Judge each level's share of hold buffers
set failures 0
foreach {level counts} [list bank $bank hub $hub] {
  set placed [dict get $counts placed]
  set hold [dict get $counts hold]
  set eco_hold [dict get $counts eco_hold]
  set share [expr {100.0 * ($hold + $eco_hold) / $placed}]
  progress [format "%s: %d placed cells in %.1f um2, hold<N> %d (%.2f%%), eco_hold<N> %d (%.2f%%)" \
    $level $placed [dict get $counts area] $hold [expr {100.0 * $hold / $placed}] \
    $eco_hold [expr {100.0 * $eco_hold / $placed}]]
  set pass [expr {$share <= $limit}]
  if {!$pass} {
    incr failures
  }
  puts [format "measure_hold: %s %s hold buffers %.2f%% (%d of %d placed cells) (limit %s%%)" \
    [expr {$pass ? "PASS" : "FAIL"}] $level $share [expr {$hold + $eco_hold}] $placed $limit]

  # Hold the level to the grade's own budget, which is below the limit
  set pass [expr {$hold + $eco_hold <= $budget($level)}]
  if {!$pass} {
    incr failures
  }
  puts [format "measure_hold: %s %s hold buffers %d against the grade's budget of %d" \
    [expr {$pass ? "PASS" : "FAIL"}] $level [expr {$hold + $eco_hold}] $budget($level)]
}
exit [expr {$failures > 0}]
