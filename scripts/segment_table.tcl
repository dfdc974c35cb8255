# Bus segment table of the bus plan

set reports $::env(FLAT_OUT)
set document $::env(SEGMENT_DOC)
set run $::env(FLAT_RUN)
set grade [expr {[info exists ::env(SEGMENT_GRADE)] ? $::env(SEGMENT_GRADE) : ""}]
set begin ".. begin generated segment table$grade"
set end ".. end generated segment table$grade"

proc progress {message} {
  puts "segment_table: $message"
}

proc stop {message} {
  puts "segment_table: FAIL $message"
  exit 1
}

# Read one report of the flat run as rows of fields
proc read_table {name} {
  if {![file readable $name]} {
    stop "missing report $name"
  }
  set channel [open $name]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      stop "unparsed line in $name: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  return $rows
}

proc summary_of {corner} {
  set summary {}
  foreach row [read_table $::reports/$corner/summary.tsv] {
    dict set summary {*}[dict values $row]
  }
  return $summary
}

# Collect the slack of each segment
set slow [summary_of SS]
set fast [summary_of FF]
set slacks {}
foreach {corner side} {SS max FF min} {
  foreach row [read_table $reports/$corner/segments.tsv] {
    if {[dict get $row side] eq $side} {
      dict set slacks [dict get $row bank] [dict get $row segment] $side [dict get $row slack_ps]
    }
  }
}
set banks [lsort [dict keys $slacks]]
if {[llength $banks] != 8} {
  stop "found [llength $banks] banks in the segment reports, expected 8"
}
foreach bank $banks {
  foreach segment {1 2 3 4} {
    foreach side {max min} {
      if {![dict exists $slacks $bank $segment $side]} {
        stop "no [expr {$side eq "max" ? "setup" : "hold"}] slack for segment $segment of $bank"
      }
    }
  }
}
progress "read [llength $banks] banks, setup at SS and hold at FF"

# Find the worst use of each bank port budget
set budgets {}
foreach {corner side} {SS max FF min} {
  foreach row [read_table $reports/$corner/ports.tsv] {
    if {[dict get $row side] ne $side} {
      continue
    }
    set group [regsub {\[\d+\]$} [dict get $row port] {}]
    set outside [dict get $row outside_ps]
    set margin [expr {$side eq "max" ? [dict get $row budget_ps] - $outside : $outside - [dict get $row budget_ps]}]
    if {![dict exists $budgets $group $side] || $margin < [lindex [dict get $budgets $group $side] 0]} {
      dict set budgets $group $side [list $margin $outside [dict get $row budget_ps] [dict get $row bank]]
    }
  }
}
if {[dict size $budgets] == 0} {
  stop "no port budgets in the flat reports"
}

# Write the tables in reStructuredText
proc list_table {title header rows} {
  set text ".. list-table:: $title\n   :header-rows: 1\n\n"
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      append text [expr {$first ? "   * - " : "     - "}]$cell\n
      set first 0
    }
  }
  return $text
}
proc paragraph {words} {
  set text ""
  set line ""
  foreach word [split $words] {
    if {$line ne "" && [string length "$line $word"] > 78} {
      append text $line\n
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  return "$text$line\n\n"
}

proc join_and {items} {
  if {[llength $items] < 2} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

set text "$begin\n\n"
append text [paragraph "The tables below are written by ``make segment-table[expr {$grade eq "" ? "" : " GRADE=[string trimleft $grade -]"}]`` from flat timing\
  of $run, with the top's SPEF of [dict get $slow hub_spef_date] and the bank's of\
  [dict get $slow bank_spef_date]. Paths through the register files rest on their\
  typical-only timing view, so their figures are estimates."]
foreach {side title} {max "Setup slack at SS (ps)" min "Hold slack at FF (ps)"} {
  set rows {}
  foreach bank $banks {
    set row [list [string range $bank end end]]
    foreach segment {1 2 3 4} {
      lappend row [dict get $slacks $bank $segment $side]
    }
    lappend rows $row
  }
  append text [list_table $title {Bank "1, request" "2, request" "3, response" "4, response"} $rows]\n
}
set rows {}
foreach group [lsort [dict keys $budgets]] {
  foreach side {max min} {
    if {![dict exists $budgets $group $side]} {
      continue
    }
    lassign [dict get $budgets $group $side] margin outside limit bank
    set kind [expr {$side eq "max" ? "max, SS" : "min, FF"}]
    lappend rows [list "``$group``" $kind $outside $limit [string range $bank end end] [expr {$margin < 0 ? "exceeded" : "kept"}]]
  }
}
append text [list_table "Outside share of each bank port, worst bank (ps)" {Port Side Measured Budget Bank Result} $rows]\n

# Name the misses of this run
set misses {}
foreach bank $banks {
  foreach segment {1 2 3 4} {
    foreach {side kind} {max "setup at SS" min "hold at FF"} {
      set slack [dict get $slacks $bank $segment $side]
      if {$slack < 0} {
        lappend misses "segment $segment of bank [string range $bank end end] misses $kind by [string trimleft $slack -] ps"
      }
    }
  }
}
set over {}
dict for {group sides} $budgets {
  dict for {side worst} $sides {
    if {[lindex $worst 0] < 0} {
      lappend over "``$group`` ([expr {$side eq "max" ? "max" : "min"}])"
    }
  }
}
if {[llength $misses] == 0} {
  set words "Every segment meets setup and hold in this run."
} else {
  set words "In this run [join_and $misses]."
}
if {[llength $over] == 0} {
  append words " Every bank port keeps its budget."
} else {
  append words " The [expr {[llength $over] > 1 ? "budgets" : "budget"}] of [join_and $over]\
    [expr {[llength $over] > 1 ? "are" : "is"}] exceeded."
}
append text [paragraph $words]$end

# Replace the generated part of the bus plan
if {![file readable $document]} {
  stop "missing document $document"
}
set channel [open $document]
set old [read $channel]
close $channel
set first [string first $begin $old]
set last [string first $end $old]
if {$first < 0 || $last < $first} {
  stop "$document has no generated segment table between its markers"
}
set new [string range $old 0 $first-1]$text[string range $old $last+[string length $end] end]
set channel [open $document w]
puts -nonewline $channel $new
close $channel
progress "wrote the tables into $document"
puts "segment_table: PASS tables of [llength $banks] banks and [dict size $budgets] port groups"
