# Outline check of the top

set failures 0
proc fail {message} {
  global failures
  puts "check_outline: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_outline: ok $message"
}

# Read the flow's settings into the environment
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(HUB_\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    set ::env($name) $value
  }
}
close $channel

# Read the die area limit of the top
set limit ""
set channel [open $::env(CHECK_LIMITS)]
set text [read $channel]
close $channel
regexp {figure\s*=\s*"die_area_um2"\s*\n\s*max\s*=\s*([0-9.]+)} $text -> limit
if {$limit eq ""} {
  fail "no die_area_um2 goal in $::env(CHECK_LIMITS)"
  set limit 0
}

# Load the top's netlist with the bank's abstract
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_verilog $::env(CHECK_NETLIST)
link_design hub

# Derive the outline as the floorplan does
source $::env(CHECK_OUTLINE_SCRIPT)
lassign $::env(DIE_AREA) x0 y0 width height
set aspect [expr {$width / $height}]
set area [expr {$width * $height}]

# Hold it to the specification
if {$aspect < 1.8 || $aspect > 2.2} {
  fail [format "die %.3f x %.3f um has an aspect ratio of %.2f, outside 1.8 to 2.2" $width $height $aspect]
} else {
  pass [format "die %.3f x %.3f um, aspect ratio %.2f" $width $height $aspect]
}
if {$area > $limit} {
  fail [format "die area %.0f um2 is over %.0f um2" $area $limit]
} else {
  pass [format "die area %.0f um2, at most %.0f um2" $area $limit]
}
foreach name {HUB_CHANNEL HUB_SPINE} {
  if {$::env($name) > 12.0} {
    fail "$name is $::env($name) um, over 12 um"
  } else {
    pass "$name $::env($name) um"
  }
}
if {$::env(HUB_WEST_STRIP) < 0} {
  fail "no room for the west strip"
}

if {$failures == 0} {
  puts "check_outline: PASS"
} else {
  puts "check_outline: $failures failures"
  exit 1
}
