# Floorplan and scan check of the placed bank

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok $message"
}

# Read the flow's settings
set settings {}
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Utilization of cells, taps and macros over the core
# The outline is sized for 52% once clock tree, hold buffers and repair are
# in, so a placed design may lie up to 6 points below that and 3 above.
set target [expr {100.0 * [dict get $settings BANK_UTILIZATION]}]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {$utilization < $target - 6.0 || $utilization > $target + 3.0} {
  fail [format "utilization %.1f%% is outside %.0f%% -6/+3" $utilization $target]
} else {
  pass [format "utilization %.1f%% (target %.0f%%, core %.1f x %.1f um)" \
    $utilization $target [um [$core dx]] [um [$core dy]]]
}

# Register files: two columns of three on the west and east core edges,
# each turning its pin edge to the logic between them
set before $failures
if {[llength $macros] != 6} {
  fail "[llength $macros] macros, expected 6"
}
set columns {west 0 east 0}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} {
    set side west
    set expected MY
  } elseif {[$box xMax] == [$core xMax]} {
    set side east
    set expected R0
  } else {
    fail "macro [$inst getName] stands on neither the west nor the east core edge"
    continue
  }
  dict incr columns $side
  if {[$inst getOrient] ne $expected} {
    fail "macro [$inst getName] on the $side edge is [$inst getOrient], expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
}
if {[dict get $columns west] != 3 || [dict get $columns east] != 3} {
  fail "columns hold [dict get $columns west] and [dict get $columns east] macros, expected 3 and 3"
}
set core_aspect [expr {double([$core dy]) / [$core dx]}]
if {$core_aspect <= 1.0} {
  fail [format "core is %.1f x %.1f um, not taller than wide" [um [$core dx]] [um [$core dy]]]
}
if {$failures == $before} {
  pass [format "%d macros checked for column, orientation and fixing, core %.2f times as tall as wide" \
    [llength $macros] $core_aspect]
}

# Keep-outs: no cell within the halo of a macro
lassign [dict get $settings MACRO_ROWS_HALO_X] halo_x
lassign [dict get $settings MACRO_ROWS_HALO_Y] halo_y
set halo_x [expr {[ord::microns_to_dbu $halo_x] - 1}]
set halo_y [expr {[ord::microns_to_dbu $halo_y] - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass "keep-outs of [dict get $settings MACRO_ROWS_HALO_X] by [dict get $settings MACRO_ROWS_HALO_Y] um are clear"
}

# Pins: signals and clocks on the south edge, buses in bit order
set die [$block getDieArea]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
set positions {}
set misplaced 0
set wrong_layers {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {$supply && [$layer getName] ne $max_layer} {
        lappend wrong_layers "supply pin $name on [$layer getName], expected $max_layer"
      }
      if {!$supply && [$layer getRoutingLevel] > $max_level} {
        lappend wrong_layers "pin $name on [$layer getName], above $max_layer"
      }
    }
  }
  if {$supply} {
    continue
  }
  incr signal_pins
  if {[$box yMin] != [$die yMin]} {
    incr misplaced
    fail "pin $name is not on the south edge"
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict set positions $base $bit [$box xMin]
  }
}
set disordered 0
dict for {base bits} $positions {
  set last -1
  foreach bit [lsort -integer [dict keys $bits]] {
    set x [dict get $bits $bit]
    if {$x <= $last} {
      incr disordered
      fail "bus $base is out of bit order at bit $bit"
      break
    }
    set last $x
  }
}
if {$misplaced == 0 && $disordered == 0} {
  pass "$signal_pins signal pins on the south edge, [dict size $positions] buses in bit order"
}

# Routing layers of the flow
if {$max_layer ne "M5"} {
  lappend wrong_layers "MAX_ROUTING_LAYER is $max_layer, expected M5"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_level} {
        lappend wrong_layers "supply wire of [$net getName] on [$layer getName]"
      }
    }
  }
}
foreach message [lsort -unique $wrong_layers] {
  fail $message
}
if {[llength $wrong_layers] == 0} {
  pass "signal pins, supply pins and grid within $max_layer"
}

# Scan flops: every plain flop swapped but the synchronizers' first stages
set skip_patterns [string map {$$ $} [dict get $settings SCAN_SKIP]]
set plain 0
set skipped 0
set scan 0
set unwired 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFFHQN* $name] || [string match DFFHQx* $name]} {
    set skip 0
    foreach pattern $skip_patterns {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {$skip} {
      incr skipped
    } else {
      incr plain
    }
  } elseif {[string match SDFH* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      incr unwired
    }
  }
}
if {$plain > 0} {
  fail "$plain flops without scan"
}
if {$scan == 0} {
  fail "no scan flops"
}
if {$unwired > 0} {
  fail "$unwired scan flops without a scan enable"
}
if {$plain == 0 && $scan > 0 && $unwired == 0} {
  pass "$scan scan flops, $skipped synchronizer stages off the chains, none other left plain"
}

# Scan chains: one a clock, each flop once, outputs gated by scan_en
# Walks from each scan input through buffers and inverters to the next scan
# input, and from the last flop through the output gate to its port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc port_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc scan_successors {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {$gated && [$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        lappend pending [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match AND* $master] && [string match scan_out_gate* [$inst getName]]} {
        lappend pending [list [[$inst findITerm Y] getNet] 1]
      }
    }
  }
  return $found
}
set chain_clocks [dict get $settings SCAN_CHAINS]
set on_chain {}
set chain_failures 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && !$ended} {
    set next [scan_successors $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1 && [llength $ports] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        fail "chain $chain meets [$inst getName] a second time"
        incr chain_failures
        break
      }
      dict set on_chain [$inst getName] $chain
      set root [port_of [[$inst findITerm CLK] getNet]]
      if {$root ne $clock} {
        fail "chain $chain on $clock holds [$inst getName], clocked by '$root'"
        incr chain_failures
      }
      incr length
      set net [[$inst findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && $ports eq [list [list port "scan_out\[$chain\]"]]} {
      set ended 1
    } else {
      fail "chain $chain forks or breaks after $length flops ([llength $flops] scan inputs, ports: $ports)"
      incr chain_failures
      break
    }
  }
  if {$ended} {
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL" || [port_of [[$gate findITerm B] getNet]] ne "scan_en"} {
      fail "scan_out\[$chain\] is not gated by scan_en"
      incr chain_failures
    }
    pass "chain $chain on $clock: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
  }
}
if {[dict size $on_chain] != $scan} {
  fail "[expr {$scan - [dict size $on_chain]}] scan flops on no chain"
  incr chain_failures
}

# Scan enable: every flop reached through a buffer tree
set widest 0
set wrong 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [port_of $net] ne "scan_en"} {
    incr wrong
    continue
  }
  set widest [expr {max($widest, [llength [$net getITerms]])}]
}
if {$wrong > 0} {
  fail "$wrong scan enables not reached from scan_en"
} elseif {$widest > 128} {
  fail "a scan enable net has $widest loads, no buffer tree"
} elseif {$chain_failures == 0} {
  pass "scan_en reaches every scan flop, at most $widest loads a net"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: PASS"
