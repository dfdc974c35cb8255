# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Follow a clock net back through gates and buffers to its port
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Net that a port drives, past its port buffer
proc scan_port_load_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Location of an instance's centre in DBU
proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items {x y ...} by alternate medians until each group holds at most size
proc scan_bisect {items size {axis 0}} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set next [expr {1 - $axis}]
  return [concat [scan_bisect [lrange $sorted 0 [expr {$half - 1}]] $size $next] \
                 [scan_bisect [lrange $sorted $half end] $size $next]]
}

# Sort the scan flops by clock
set chain_clocks $::env(SCAN_CHAINS)
set members [dict create]
set enables {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend enables $inst
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $chain_clocks $root] < 0} {
    utl::error FLW 930 "scan stitch: [$inst getName] is clocked by '$root', which has no chain"
  }
  dict lappend members $root $inst
}

# Order each clock's flops by location
# The core is cut into vertical bands and split at its middle height. The
# order runs through the southern halves of the bands away from the first
# scan input of the clock, then back through the northern halves, so that
# both ends lie near the pins. A clock with several chains has its order cut
# into one piece a chain.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set pieces [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all -exact $chain_clocks $clock]
  if {![dict exists $members $clock]} {
    utl::error FLW 931 "scan stitch: no flops on the chains of $clock"
  }
  set flops [dict get $members $clock]
  set count [llength $flops]
  set bands [expr {max(1, int(ceil(sqrt($count) / 4.0)))}]
  set band_width [expr {double([$core dx]) / $bands}]

  set scan_in_pin [$block findBTerm "scan_in\[[lindex $chains 0]\]"]
  set pin_x [[$scan_in_pin getBBox] xMin]
  set eastward [expr {$pin_x < ([$core xMin] + [$core xMax]) / 2}]

  set keyed {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    set band [expr {min($bands - 1, int(($x - [$core xMin]) / $band_width))}]
    if {!$eastward} {
      set band [expr {$bands - 1 - $band}]
    }
    if {$y < $middle} {
      set segment $band
    } else {
      set segment [expr {2 * $bands - 1 - $band}]
    }
    set height [expr {$segment % 2 == 0 ? $y : -$y}]
    lappend keyed [list $segment $height [$inst getName] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set size [expr {int(ceil(double($count) / [llength $chains]))}]
  set first 0
  foreach chain $chains {
    dict set pieces $chain [lrange $keyed $first [expr {$first + $size - 1}]]
    incr first $size
  }
  puts "scan stitch: $count flops on $clock, $bands bands, [llength $chains] chain(s)"
}

# Stitch each chain
set chain_file [open $::env(LEVEL_BUILD)/scan_chains.txt w]
set chain_ends {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set keyed [dict get $pieces $chain]
  set count [llength $keyed]
  if {$count == 0} {
    utl::error FLW 933 "scan stitch: no flops left for chain $chain"
  }

  # Link each scan input to the inverted output before it
  # SDFH has only QN, so the chain inverts at every stage.
  set source [scan_port_load_net $block "scan_in\[$chain\]"]
  puts $chain_file "chain $chain [lindex $chain_clocks $chain] scan_in\[$chain\] scan_out\[$chain\] $count"
  foreach entry $keyed {
    set inst [lindex $entry 3]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source
    }
    puts $chain_file [$inst getName]
  }
  lappend chain_ends [lindex $keyed end 3]
  puts "scan stitch: chain $chain on [lindex $chain_clocks $chain], $count flops"
}
close $chain_file

# Build the scan enable tree
# Leaves drive groups of at most 80 enables, and middle buffers drive groups
# of at most 8 leaves, so no net of the tree is a long high-fanout wire.
set enable_root [scan_port_load_net $block scan_en]
set leaf_master [$db findMaster $::env(SCAN_ENABLE_LEAF)]
set middle_master [$db findMaster $::env(SCAN_ENABLE_MIDDLE)]
set items {}
foreach inst $enables {
  lappend items [concat [scan_center $inst] [list $inst]]
}
set leaves {}
set index 0
foreach group [scan_bisect $items 80] {
  set sum_x 0
  set sum_y 0
  set net [odb::dbNet_create $block scan_en_leaf_$index]
  foreach item $group {
    lassign $item x y inst
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $net
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set buffer [odb::dbInst_create $block $leaf_master scan_en_leaf_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  lappend leaves [list $x $y $buffer]
  incr index
}
set index 0
foreach group [scan_bisect $leaves 8] {
  set sum_x 0
  set sum_y 0
  set net [odb::dbNet_create $block scan_en_middle_$index]
  foreach item $group {
    lassign $item x y buffer
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    [$buffer findITerm A] connect $net
  }
  set buffer [odb::dbInst_create $block $middle_master scan_en_middle_buffer_$index]
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $enable_root
  incr index
}
puts "scan stitch: scan_en drives $index middle and [llength $leaves] leaf buffers"

# Gate each scan output with scan_en
# The chain ends on QN, so an inverter restores the last flop's value before
# the gate, and the output stays low in functional mode.
set inverter_master [$db findMaster $::env(SCAN_OUT_INVERTER)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set last [lindex $chain_ends $chain]
  lassign [scan_center $last] x y

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set port_buffer_input [[$driver getInst] findITerm A]
    $port_buffer_input disconnect
    $port_buffer_input connect $gated
  } elseif {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]] &&
            [llength [$port_net getITerms]] == 1} {
    # Replace the tie with a port buffer
    # A tied port gets no buffer of its own, and the gate must not drive
    # the port directly.
    set tie [$driver getInst]
    lassign [$tie getLocation] tie_x tie_y
    odb::dbInst_destroy $tie
    set port_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] scan_out_buffer_$chain]
    $port_buffer setLocation $tie_x $tie_y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $gated
    [$port_buffer findITerm Y] connect $port_net
    $port_buffer setDoNotTouch 1
  } else {
    utl::error FLW 932 "scan stitch: scan_out\[$chain\] has a driver that the stitch can't replace"
  }

  set restored [odb::dbNet_create $block scan_out_restored_$chain]
  set inverter [odb::dbInst_create $block $inverter_master scan_out_inverter_$chain]
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect [[$last findITerm QN] getNet]
  [$inverter findITerm Y] connect $restored
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $restored
  [$gate findITerm B] connect $enable_root
  [$gate findITerm Y] connect $gated
}

# Remove tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan stitch: scan outputs gated by scan_en, $removed idle tie cells removed"

# Join the new buffers and gates to the supplies
global_connect
