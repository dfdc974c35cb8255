# Hand-off file check

set problems 0
proc fail {message} {
  puts "handoff_check: FAIL $message"
  incr ::problems
}

# Read a level's expectation from the environment
# A required one that is not set stops the check.
proc setting {level name {required 1}} {
  set key HANDOFF_[string toupper $level]_$name
  if {[info exists ::env($key)] && $::env($key) ne ""} {
    return $::env($key)
  }
  if {$required} {
    puts "handoff_check: FAIL $key is not set"
    exit 1
  }
  return ""
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Read the ends of a large file
proc read_ends {path size} {
  set channel [open $path r]
  set head [read $channel 4096]
  seek $channel [expr {max(0, $size - 4096)}]
  set tail [read $channel]
  close $channel
  return [list $head $tail]
}

# Check a Liberty model: its library name, its cell and a closed last group
proc check_lib {level path} {
  set text [read_text $path]
  set library [file rootname [file tail $path]]
  if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> found] || $found ne $library} {
    fail "$path: no library ($library)"
  } elseif {![regexp "\n\\s*cell\\s*\\(\\s*\"?$level\"?\\s*\\)" $text]} {
    fail "$path: no cell ($level)"
  } elseif {[string index [string trimright $text] end] ne "\}"} {
    fail "$path: cut short"
  } else {
    puts "handoff_check: $path: library $library, cell $level"
  }
}

# Check parasitics: the design's name and a closed last net
proc check_spef {level path size} {
  lassign [read_ends $path $size] head tail
  if {![regexp "\\*DESIGN \"$level\"" $head]} {
    fail "$path: no *DESIGN \"$level\""
  } elseif {[lindex [split [string trimright $tail] "\n"] end] ne "*END"} {
    fail "$path: cut short, the last line is not *END"
  } else {
    puts "handoff_check: $path: design $level"
  }
}

# Check a mode's constraints: whole, with clocks, and scan held by the mode
proc check_sdc {level path} {
  set text [read_text $path]
  set mode [lindex [split [file tail $path] .] 1]
  if {$mode ni {func shift}} {
    fail "$path: no mode func or shift in the name"
    return
  }
  set scan_enable [dict get {func 0 shift 1} $mode]
  set clocks [regexp -all -line {^create_clock } $text]
  if {![regexp -line "^current_design $level\$" $text]} {
    fail "$path: no current_design $level"
  } elseif {$clocks == 0} {
    fail "$path: no clock"
  } elseif {[regexp -line {^\s*source\s} $text]} {
    fail "$path: sources another file"
  } elseif {"set_case_analysis $scan_enable \[get_ports {scan_en}\]" ni [split $text "\n"]} {
    fail "$path: scan_en not held at $scan_enable"
  } else {
    puts "handoff_check: $path: $clocks clocks, scan_en held at $scan_enable"
  }
}

# Check a netlist: its module, no physical-only cells, and its blocks
proc check_netlist {level path} {
  set text [read_text $path]
  set physical [regexp -all -line {^\s*(FILLER|TAPCELL|DECAP)\w*\s} $text]
  if {![regexp -line "^module $level\\s*\\(" $text]} {
    fail "$path: no module $level"
  } elseif {[string trimright $text] eq "" || ![string match *endmodule [string trimright $text]]} {
    fail "$path: cut short"
  } elseif {$physical > 0} {
    fail "$path: $physical fill, tap or decap cells"
  } else {
    foreach block [setting $level BLOCKS 0] {
      lassign [split $block :] name count
      set found [regexp -all -line "^\\s*$name\\s+\\S+\\s*\\(" $text]
      if {$found != $count} {
        fail "$path: $found instances of $name, not $count"
        return
      }
    }
    puts "handoff_check: $path: module $level, no fill, tap or decap cells"
  }
}

# Build a stream record that holds a name
# The type is 0x0606 for a cell's own name and 0x1206 for a reference, and
# the name is padded to an even length.
proc name_record {type name} {
  if {[string length $name] % 2} {
    append name \x00
  }
  return [binary format SSa* [expr {4 + [string length $name]}] $type $name]
}

# Check a layout: a stream header, the level's cell and references to its blocks
proc check_gds {level path} {
  set channel [open $path rb]
  set data [read $channel]
  close $channel
  binary scan $data SuSu length record
  if {$length != 6 || $record != 0x0002} {
    fail "$path: no stream header"
    return
  }
  # A stream may be padded with zeros after its end record.
  if {[string range [string trimright $data \x00] end-2 end] ne "\x00\x04\x04"} {
    fail "$path: cut short, no end record"
    return
  }
  if {[string first [name_record 0x0606 $level] $data] < 0} {
    fail "$path: no cell $level"
    return
  }
  foreach block [setting $level BLOCKS 0] {
    lassign [split $block :] name count
    set record [name_record 0x1206 $name]
    set found 0
    set at 0
    while {[set at [string first $record $data $at]] >= 0} {
      incr found
      incr at
    }
    if {$found != $count} {
      fail "$path: $found references to $name, not $count"
      return
    }
  }
  set references {}
  foreach block [setting $level BLOCKS 0] {
    lassign [split $block :] name count
    lappend references "$count references to $name"
  }
  puts "handoff_check: $path: cell $level[join [linsert $references 0 {}] {, }]"
}

# Name the edges that a rectangle lies on
proc edges {x1 y1 x2 y2 width height} {
  set on {}
  if {$y1 <= 0.001} { lappend on south }
  if {$y2 >= $height - 0.001} { lappend on north }
  if {$x1 <= 0.001} { lappend on west }
  if {$x2 >= $width - 0.001} { lappend on east }
  return $on
}

# Check an abstract: signal pins on their edges, corner pins, supply pin
# layers and obstructions
proc check_lef {level path} {
  set macro ""
  set pin ""
  set section ""
  set pins {}
  set obstructions {}
  foreach line [split [read_text $path] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      SIZE { lassign [lrange $words 1 3] width - height }
      PIN { set pin [lindex $words 1]; set section pin; dict set pins $pin {use "" layers {} edges {} boxes {}} }
      OBS { set section obstruction }
      USE { if {$section eq "pin"} { dict set pins $pin use [lindex $words 1] } }
      LAYER { set layer [lindex $words 1]; if {$section eq "obstruction"} { lappend obstructions $layer } }
      RECT {
        if {$section eq "pin"} {
          lassign [lrange $words 1 4] x1 y1 x2 y2
          dict with pins $pin {
            lappend layers $layer
            lappend edges {*}[edges $x1 $y1 $x2 $y2 $width $height]
            lappend boxes [list $x1 $y1 $x2 $y2]
          }
        }
      }
      END { if {[lindex $words 1] eq $pin} { set section "" } }
    }
  }
  if {$macro ne $level || ![info exists width]} {
    fail "$path: no macro $level with a size"
    return
  }

  # Hold the signal pins to their edges
  set allowed [setting $level PIN_EDGES]
  set counts {}
  set supplies {}
  dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} {
      dict lappend supplies [dict get $pin use] {*}[lsort -unique [dict get $pin layers]]
      continue
    }
    set on [lsort -unique [dict get $pin edges]]
    set good {}
    foreach edge $on {
      if {$edge in $allowed} {
        lappend good $edge
      }
    }
    if {[llength $good] == 0} {
      fail "$path: pin $name is not on the [join $allowed { or }] edge"
      return
    }
    dict incr counts [lindex $good 0]
  }
  if {[dict size $counts] == 0} {
    fail "$path: no signal pins"
    return
  }

  # Measure the pins that belong at a corner
  foreach entry [setting $level CORNER_PINS 0] {
    lassign [split $entry :] name corner
    set reach [setting $level CORNER_REACH]
    if {![dict exists $pins $name]} {
      fail "$path: no pin $name"
      return
    }
    set corner_x [expr {[string match *east $corner] ? $width : 0}]
    set corner_y [expr {[string match north* $corner] ? $height : 0}]
    lassign [lindex [dict get $pins $name boxes] 0] x1 y1 x2 y2
    set distance [expr {hypot(($x1 + $x2) / 2.0 - $corner_x, ($y1 + $y2) / 2.0 - $corner_y)}]
    if {$distance > $reach} {
      fail "$path: pin $name lies [format %.1f $distance] um from the $corner corner, more than $reach"
      return
    }
  }

  # Compare the supply pins and obstructions
  set expected [lsort [setting $level SUPPLY_LAYERS]]
  foreach use {POWER GROUND} {
    if {![dict exists $supplies $use]} {
      fail "$path: no $use pin"
      return
    }
    set found [lsort -unique [dict get $supplies $use]]
    if {$found ne $expected} {
      fail "$path: $use pin on $found, not $expected"
      return
    }
  }
  foreach layer [setting $level OBS_LAYERS] {
    if {$layer ni $obstructions} {
      fail "$path: no obstruction on $layer"
      return
    }
  }
  set sides [join [lmap {edge count} $counts { string cat "$count on $edge" }] ", "]
  puts "handoff_check: $path: signal pins $sides, supply pins on $expected"
}

# Check every expected file of each level
lassign $argv folder
set expected {}
foreach {level files} [lrange $argv 1 end] {
  foreach name $files {
    set path [file join $folder $level $name]
    lappend expected [file join $level $name]
    if {![file isfile $path]} {
      fail "$path is missing"
      continue
    }
    set size [file size $path]
    if {$size == 0} {
      fail "$path is empty"
      continue
    }
    switch -glob -- $name {
      *.lib { check_lib $level $path }
      *.spef { check_spef $level $path $size }
      *.sdc { check_sdc $level $path }
      *.v { check_netlist $level $path }
      *.gds { check_gds $level $path }
      *.lef { check_lef $level $path }
      default { fail "$path: no check for this kind of file" }
    }
  }
}

# Check the manifest against the files
set manifest [file join $folder MANIFEST.txt]
if {![file isfile $manifest] || [file size $manifest] == 0} {
  fail "$manifest is missing or empty"
} else {
  set listed {}
  foreach line [split [string trim [read_text $manifest]] "\n"] {
    if {[llength $line] != 3} {
      fail "$manifest: unreadable line: $line"
      continue
    }
    dict set listed {*}$line
  }
  foreach name $expected {
    set path [file join $folder $name]
    if {![dict exists $listed $name]} {
      fail "$manifest does not list $name"
    } elseif {[file isfile $path] && [lindex [dict get $listed $name] 0] != [file size $path]} {
      fail "$manifest gives another size for $name"
    } elseif {![regexp {^[0-9a-f]{64}$} [lindex [dict get $listed $name] 1]]} {
      fail "$manifest has no sha256 for $name"
    }
  }
}

if {[llength $expected] == 0} {
  fail "no files to check"
}
if {$problems > 0} {
  puts "handoff_check: FAIL $problems [expr {$problems == 1 ? "problem" : "problems"}] in [llength $expected] [expr {[llength $expected] == 1 ? "file" : "files"}]"
  exit 1
}
puts "handoff_check: PASS [llength $expected] files and the manifest"
