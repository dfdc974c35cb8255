# Bank utilization and channel widths of the final layouts

set bank_def $::env(MEASURE_BANK_DEF)
set hub_def $::env(MEASURE_HUB_DEF)

proc progress {message} {
  puts "measure_floorplan: $message"
}

proc stop {message} {
  puts "measure_floorplan: FAIL $message"
  exit 2
}

foreach file [list $bank_def $hub_def {*}$::env(MEASURE_LEFS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# Read the bank's final layout
foreach lef $::env(MEASURE_LEFS) {
  read_lef $lef
}
if {[catch {read_def $bank_def} message]} {
  stop "can't read $bank_def: $message"
}
set block [ord::get_db_block]
set bank [$block getName]
set dbu [$block getDbUnitsPerMicron]
progress "bank layout $bank from $bank_def, [llength [$block getInsts]] instances"

# Sum cells, taps and macros over the core
# Fill and decap cells are left out, as the placed design's floorplan check
# does, so the figure compares with the outline's sizing.
# A DEF gives the core only by its rows, which stop short of the register
# file columns, so the core is the box around the rows and the macros.
set core [$block getCoreArea]
if {[$core dx] <= 0} {
  stop "the bank layout has no rows"
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lassign $core_box x0 y0 x1 y1
    set core_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
lassign $core_box x0 y0 x1 y1
set core_dx [expr {$x1 - $x0}]
set core_dy [expr {$y1 - $y0}]
set core_area [expr {double($core_dx) * $core_dy / $dbu / $dbu}]
set used 0.0
set counted 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr counted
  if {[$master isBlock]} {
    incr macros
  }
}
if {$counted == 0} {
  stop "the bank layout has no placed cells"
}
set utilization [expr {100.0 * $used / $core_area}]
progress [format "bank core %.2f x %.2f um, %d cells and %d macros in %.1f um2, utilization %.1f%%" \
  [expr {double($core_dx) / $dbu}] [expr {double($core_dy) / $dbu}] $counted $macros $used $utilization]

# Size the partition from its own outline
set die [$block getDieArea]
set bank_width [expr {double([$die dx]) / $dbu}]
set bank_height [expr {double([$die dy]) / $dbu}]

# Place the bank copies from the top's layout
# Only the header and the components of the top's DEF are read, because the
# whole file takes a database of its own.
set channel [open $hub_def]
set units ""
set boxes {}
set in_components 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS DISTANCE MICRONS\s+(\d+)} $line -> units]} {
    continue
  }
  if {[regexp {^\s*COMPONENTS\s} $line]} {
    set in_components 1
    continue
  }
  if {[regexp {^\s*END COMPONENTS} $line]} {
    break
  }
  if {$in_components && [regexp "^\\s*-\\s+(\\S+)\\s+$bank\\s.*(?:FIXED|PLACED)\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s+(\\S+)" $line -> name x y orient]} {
    if {$units eq ""} {
      stop "no units before the components of $hub_def"
    }
    set across [expr {$orient in {E W FE FW} ? $bank_height : $bank_width}]
    set upward [expr {$orient in {E W FE FW} ? $bank_width : $bank_height}]
    set left [expr {double($x) / $units}]
    set bottom [expr {double($y) / $units}]
    dict set boxes $name [list $left $bottom [expr {$left + $across}] [expr {$bottom + $upward}]]
  }
}
close $channel
if {[dict size $boxes] != 8} {
  stop "found [dict size $boxes] placed instances of $bank in $hub_def, expected 8"
}
progress "[dict size $boxes] copies of $bank, each $bank_width x $bank_height um"

# Measure the gaps between facing copies
# Copies that share part of their height face across a channel, those that
# share part of their width across the spine. Only the nearest pair on each
# side counts.
proc overlap {low1 high1 low2 high2} {
  expr {min($high1, $high2) - max($low1, $low2) > 0}
}
set channels {}
set spines {}
set names [dict keys $boxes]
foreach first $names {
  lassign [dict get $boxes $first] x1 y1 x2 y2
  set east ""
  set north ""
  foreach second $names {
    if {$second eq $first} {
      continue
    }
    lassign [dict get $boxes $second] u1 v1 u2 v2
    if {[overlap $x1 $x2 $u1 $u2] && [overlap $y1 $y2 $v1 $v2]} {
      stop "$first and $second overlap"
    }
    if {[overlap $y1 $y2 $v1 $v2] && $u1 >= $x2 && ($east eq "" || $u1 - $x2 < [lindex $east 1])} {
      set east [list $second [expr {$u1 - $x2}]]
    }
    if {[overlap $x1 $x2 $u1 $u2] && $v1 >= $y2 && ($north eq "" || $v1 - $y2 < [lindex $north 1])} {
      set north [list $second [expr {$v1 - $y2}]]
    }
  }
  if {$east ne ""} {
    lappend channels [list $first [lindex $east 0] [lindex $east 1]]
  }
  if {$north ne ""} {
    lappend spines [list $first [lindex $north 0] [lindex $north 1]]
  }
}
if {[llength $channels] == 0 || [llength $spines] == 0} {
  stop "found [llength $channels] channels between columns and [llength $spines] across the spine"
}
foreach {kind gaps} [list channel $channels spine $spines] {
  foreach gap $gaps {
    lassign $gap first second width
    progress [format "%s from %s to %s: %.2f um" $kind $first $second $width]
  }
}

# Judge the floorplan targets
set failures 0
proc verdict {item pass figure limit} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts "measure_floorplan: [expr {$pass ? "PASS" : "FAIL"}] $item $figure (limit $limit)"
}
set target $::env(BANK_UTILIZATION_PCT)
set band $::env(BANK_UTILIZATION_BAND)
verdict "bank utilization" [expr {abs($utilization - $target) <= $band}] [format "%.1f%%" $utilization] "$target% +-$band points"
set limit $::env(CHANNEL_LIMIT)
set widest [lindex [lsort -real -index 2 $channels] end]
verdict "channel between bank columns" [expr {[lindex $widest 2] <= $limit}] \
  [format "%.2f um widest, %s to %s" [lindex $widest 2] [lindex $widest 0] [lindex $widest 1]] "$limit um"
set widest [lindex [lsort -real -index 2 $spines] end]
verdict "spine between bank rows" [expr {[lindex $widest 2] <= $limit}] \
  [format "%.2f um widest, %s to %s" [lindex $widest 2] [lindex $widest 0] [lindex $widest 1]] "$limit um"
exit [expr {$failures > 0}]
