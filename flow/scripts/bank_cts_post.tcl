# Clock tree completion and timing repair

set block [ord::get_db_block]

# Follow a clock net up the tree to its port
# Returns the port and the count of inverters on the way, or an empty port
# where a clock gate or logic lies between.
proc tree_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $inversions]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list "" 0]
}

# Read the constraints again against the built tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave the scan output gates untimed from scan_en
# scan_en is held by case analysis in both sign-off modes, so its path
# through the output gates to scan_out is timed in neither. Only the flow,
# which leaves scan_en free, would see it as a one-cycle path.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# Latest arrival of the clock at a pin at the slow corner
proc late_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r \\S+:(\\S+)" $text -> late] && [string is double $late]} {
    return $late
  }
  return ""
}

# Collect the register tree's leaves by clock
set leaves {}
foreach inst [$block getInsts] {
  if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  lassign [tree_root $net] root inversions
  if {$root ne "" && $inversions % 2 == 0} {
    dict set leaves $net $root
  }
}

# Location of a net's driver, in DBU
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  lassign [[[lindex [$net getBTerms] 0] getBBox] xMin] x
  return [list $x 0]
}

# Hang the register files on the register tree
# A leaf that also drove a register file would be slowed by its pin and the
# long way to its pin edge. Each pin gets a copy of its nearest leaf
# buffer instead, placed just below the register file. One driver feeds the copies
# from the level of the tree at which their clock comes nearest the
# registers' mean arrival. The port is not tried, since the driver outside
# would then carry the load.
proc nearest_leaf {leaves root x y} {
  set best NULL
  set best_distance 0
  dict for {net net_root} $leaves {
    if {$net_root ne $root} {
      continue
    }
    lassign [driver_location $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 940 "cts: no register leaf of $root"
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

if {[llength $::macro_clock_pins] > 0} {
  set target [mean_clock_arrival core_clk slow]
  set root core_clk
  set feed [odb::dbNet_create $block macro_clock]
  $feed setSigType CLOCK
  set copies {}
  set sum_x 0
  set sum_y 0
  foreach entry $::macro_clock_pins {
    lassign $entry inst_name pin root
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaf_driver [nearest_leaf $leaves $root $pin_x $pin_y]

    set name [string map {. _} $inst_name]_$pin
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${name}_buffer]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set below [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 3.0]}]
    $buffer setLocation $pin_x $below
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    lappend copies "$inst_name/$pin"
    set sum_x [expr {$sum_x + $pin_x}]
    set sum_y [expr {$sum_y + $below}]
  }
  set center_x [expr {$sum_x / [llength $copies]}]
  set center_y [expr {$sum_y / [llength $copies]}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_DRIVER)] macro_clock_driver]
  [$driver findITerm Y] connect $feed
  $driver setLocation $center_x [expr {$center_y - [ord::microns_to_dbu 3.0]}]
  $driver setPlacementStatus PLACED

  # Try each level above the leaf nearest the driver
  set input [$driver findITerm A]
  set level [[[nearest_leaf $leaves $root $center_x $center_y] findITerm A] getNet]
  set choice NULL
  set choice_gap 0
  set choice_arrival 0
  while {$level ne "NULL" && [llength [$level getBTerms]] == 0} {
    set level_driver NULL
    foreach iterm [$level getITerms] {
      if {[$iterm isOutputSignal]} {
        set level_driver [$iterm getInst]
      }
    }
    if {$level_driver eq "NULL" || ![string match BUF* [[$level_driver getMaster] getName]]} {
      break
    }
    set upper [[$level_driver findITerm A] getNet]
    $input connect $level
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $copies {
      set arrival [late_arrival $pin $root]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] > 0} {
      set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set gap [expr {abs($arrival - $target)}]
      if {$choice eq "NULL" || $gap < $choice_gap} {
        set choice $level
        set choice_gap $gap
        set choice_arrival $arrival
      }
    }
    $input disconnect
    set level $upper
  }
  if {$choice eq "NULL"} {
    utl::error FLW 941 "cts: no level of the tree for the register files"
  }
  $input connect $choice
  estimate_parasitics -placement
  puts [format "cts: %d register file clock pins from %s, clock at %.1f against %.1f" \
    [llength $copies] [$choice getName] $choice_arrival $target]
  foreach pin $copies {
    puts [format "cts: %s clock at %.1f" $pin [late_arrival $pin $root]]
  }
}

# Ask more hold of the register file inputs in this repair
# At FF the routed wires took 42 ps (median) to 77 ps (p99) from the tree
# stage's estimate of hold into them (run hold-split-1). The later stages
# time the constraints as they are.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $::env(MACRO_CLOCK_PINS) {
      lappend macro_clock_pins [$inst getName]/$pin
    }
  }
}
set_clock_uncertainty -hold $::env(MACRO_HOLD_UNCERTAINTY) [get_pins $macro_clock_pins]
estimate_parasitics -placement

# Report the tree at the slow corner
report_clock_latency -clock core_clk -scenes slow -digits 1
report_clock_skew -clock core_clk -scenes slow -digits 1
puts [format "cts: core_clk mean insertion at slow %.1f" [mean_clock_arrival core_clk slow]]
puts [format "cts: ring_clk mean insertion at slow %.1f" [mean_clock_arrival ring_clk slow]]

# Order the scan chains by clock branch
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Free the hold cells for this repair
# The flow bars every cell of less than one drive, the hold cells among
# them. Placement repair then took HB1xp67 for slew buffers on long nets.
unset_dont_use [get_lib_cells HB*xp67_*]

# Repair setup and hold at both corners, then legalize
repair_timing_helper
unset_clock_uncertainty -hold [get_pins $macro_clock_pins]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and slack
report_clock_skew -clock core_clk -scenes slow -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
