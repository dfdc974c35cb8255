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

# Place just outside a partition, beside one of its pins
proc scan_outside {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                      [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  switch $nearest {
    0 { set y [expr {[$box yMin] - $gap}] }
    1 { set y [expr {[$box yMax] + $gap / 2}] }
    2 { set x [expr {[$box xMin] - $gap}] }
    3 { set x [expr {[$box xMax] + $gap / 2}] }
  }
  return [list $x $y]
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

# Find the partitions' chains
# Each hardened partition lists its own chains in a chain file, one header
# line a chain, and each of them joins a top chain of the same clock.
# Partitions are taken from west to east, and from south to north in a column.
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && $::env(SCAN_BLOCK_CHAINS) ne ""} {
  set headers {}
  set channel [open $::env(SCAN_BLOCK_CHAINS)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "chain"} {
      lappend headers [list [lindex $line 1] [lindex $line 2] [lindex $line 5]]
    }
  }
  close $channel
  if {[llength $headers] == 0} {
    utl::error FLW 934 "scan stitch: no chain in $::env(SCAN_BLOCK_CHAINS)"
  }
  set located {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend located [concat [scan_center $inst] [list [$inst getName] $inst]]
    }
  }
  set located [lsort -integer -index 1 $located]
  set located [lsort -integer -index 0 $located]
  foreach entry $located {
    foreach header $headers {
      lassign $header number clock length
      if {[lsearch -exact $chain_clocks $clock] < 0} {
        utl::error FLW 935 "scan stitch: partition chain $number is on '$clock', which has no chain"
      }
      dict lappend block_chains $clock [list [lindex $entry 3] $number $length]
    }
  }
  puts "scan stitch: [llength $located] partitions with [llength $headers] chain(s) each"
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
set chain_blocks [dict create]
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

  # Share the partitions' chains out, then size each piece of top flops so
  # that every chain of the clock has the same length
  set joined {}
  if {[dict exists $block_chains $clock]} {
    set joined [dict get $block_chains $clock]
  }
  set total $count
  foreach item $joined {
    incr total [lindex $item 2]
  }
  set target [expr {int(ceil(double($total) / [llength $chains]))}]
  set first 0
  foreach chain $chains {
    set position [lsearch -exact $chains $chain]
    set own {}
    set own_length 0
    for {set index 0} {$index < [llength $joined]} {incr index} {
      if {$index * [llength $chains] / [llength $joined] == $position} {
        lappend own [lindex $joined $index]
        incr own_length [lindex $joined $index 2]
      }
    }
    dict set chain_blocks $chain $own
    set size [expr {$target - $own_length}]
    if {$position == [llength $chains] - 1} {
      set size [expr {$count - $first}]
    }
    if {$size < 1} {
      utl::error FLW 936 "scan stitch: chain $chain has no room for top flops"
    }
    dict set pieces $chain [lrange $keyed $first [expr {$first + $size - 1}]]
    incr first $size
  }
  puts "scan stitch: $count flops and [llength $joined] partition chain(s) on $clock, $bands bands, [llength $chains] chain(s)"
}

# Stitch each chain
# Each chain runs from its scan input through its piece of top flops, then
# through the partitions' chains that it joins, to its scan output.
set enable_root [scan_port_load_net $block scan_en]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
set block_gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
set chain_file [open $::env(LEVEL_BUILD)/scan_chains.txt w]
set chain_ends {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set keyed [dict get $pieces $chain]
  set count [llength $keyed]
  if {$count == 0} {
    utl::error FLW 933 "scan stitch: no flops left for chain $chain"
  }

  set length $count
  foreach item [dict get $chain_blocks $chain] {
    incr length [lindex $item 2]
  }
  set source [scan_port_load_net $block "scan_in\[$chain\]"]
  puts $chain_file "chain $chain [lindex $chain_clocks $chain] scan_in\[$chain\] scan_out\[$chain\] $length"

  # Link each scan input to the inverted output before it
  # SDFH has only QN, so the chain inverts at every stage.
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
  set last_place [scan_center [lindex $keyed end 3]]

  # Pass through the partitions' chains
  # A lockup latch on the chain's clock stands at each partition's scan
  # input, and one more between two partitions, so the shift holds against
  # any skew between the levels. The input is gated by scan_en, so the
  # partition's scan input stays low in functional mode, as its instance
  # ties it in the RTL. A latch passes its data on after the falling edge,
  # so a latch between partitions stands beside the latch that it feeds, and
  # the half-cycle path from it stays short. The last partition drives the
  # scan output, which is not a register of another level.
  set clock_net [[$block findBTerm [lindex $chain_clocks $chain]] getNet]
  set waiting NULL
  set index 0
  foreach item [dict get $chain_blocks $chain] {
    lassign $item inst number block_length
    set scan_input [$inst findITerm "scan_in\[$number\]"]
    set scan_output [$inst findITerm "scan_out\[$number\]"]
    if {$scan_input eq "NULL" || $scan_output eq "NULL"} {
      utl::error FLW 937 "scan stitch: [$inst getName] has no scan ports for chain $number"
    }

    lassign [scan_outside $inst $scan_input] x y
    if {$waiting ne "NULL"} {
      $waiting setLocation $x $y
    }
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_in_${chain}_$index]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $source
    [$latch findITerm CLK] connect $clock_net
    set held [odb::dbNet_create $block scan_lockup_in_${chain}_${index}_q]
    [$latch findITerm Q] connect $held
    set gate [odb::dbInst_create $block $block_gate_master scan_block_gate_${chain}_$index]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $held
    [$gate findITerm B] connect $enable_root
    set gated [odb::dbNet_create $block scan_block_in_${chain}_$index]
    [$gate findITerm Y] connect $gated
    $scan_input disconnect
    $scan_input connect $gated
    puts $chain_file "lockup [$latch getName]"
    puts $chain_file "block [$inst getName] $number $block_length"

    set source [$scan_output getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_out_$number"]
      $scan_output connect $source
    }
    set last_place [scan_outside $inst $scan_output]
    if {$index < [llength [dict get $chain_blocks $chain]] - 1} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_out_${chain}_$index]
      $latch setLocation {*}$last_place
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect $clock_net
      set source [odb::dbNet_create $block scan_lockup_out_${chain}_${index}_q]
      [$latch findITerm Q] connect $source
      puts $chain_file "lockup [$latch getName]"
      set waiting $latch
    }
    incr index
  }
  lappend chain_ends [list $source $last_place]
  puts "scan stitch: chain $chain on [lindex $chain_clocks $chain], $count top flops, $length flops in all"
}
close $chain_file

# Keep the stitch's own order for the clock tree stage, which orders the
# chains again by clock branch and rewrites scan_chains.txt
file copy -force $::env(LEVEL_BUILD)/scan_chains.txt $::env(LEVEL_BUILD)/scan_chains.placed.txt

# Build the scan enable tree
# Leaves drive groups of at most 80 enables, and middle buffers drive groups
# of at most 8 leaves, so no net of the tree is a long high-fanout wire.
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
# An inverter stands before each gate, which restores the last flop's value
# where a chain ends on QN, and the output stays low in functional mode.
set inverter_master [$db findMaster $::env(SCAN_OUT_INVERTER)]
set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  lassign [lindex $chain_ends $chain] last_net last_place
  lassign $last_place x y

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
  [$inverter findITerm A] connect $last_net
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
