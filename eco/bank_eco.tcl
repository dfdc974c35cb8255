# Functional ECO on the routed bank

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] change_commands.tcl]
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Bar the cells that the flow bars, but free the hold cells as the tree
# stage's repair does
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*xp67_*]

set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

# Extract the routed wires for every corner
proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack at each corner, in ps
proc corner_slacks {} {
  set text {}
  foreach scene {slow fast} {
    foreach {delay kind} {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        lappend text "$scene $kind none"
      } else {
        lappend text [format "%s %s %.1f" $scene $kind $worst]
      }
    }
  }
  return [join $text ", "]
}

# Slack of every endpoint: setup at the slow corner, hold at the fast one
set endpoint_pins [dict create]
proc endpoint_slacks {} {
  set slacks [dict create]
  foreach {delay scene kind} {max slow setup min fast hold} {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      set key [list $kind [get_full_name $endpoint]]
      dict set ::endpoint_pins [get_full_name $endpoint] $endpoint
      set slack [get_property $path slack]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
  }
  return $slacks
}

# Wire of each net, as length and shape count
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] [list [$wire getLength] [$wire count]]
    }
  }
  return $signatures
}

# Pins over their slew, capacitance or fanout limit
proc electrical_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

# Flops and latches of the kit, by name
proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

# Instance of a timing pin, or NULL for a port
proc pin_inst {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getInst]
}

# Note every cell's master, place and status
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_wires [wire_signatures]

# Time the start
# The constraints are read once the routed wires are extracted, so that
# port budgets count from the routed tree's mean arrival as in sign-off.
extract_corners eco_start
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set start_slacks [endpoint_slacks]
set start_summary [corner_slacks]
set start_electrical [electrical_violations]
note "before: $start_summary, $start_electrical pins over a slew, capacitance or fanout limit"

# Read the change
# Tie cells are the kind that the start already uses.
set eco::tie_low TIELOx1_ASAP7_75t_L
set eco::tie_high TIEHIx1_ASAP7_75t_L
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getType] {
    CORE_TIELOW { set eco::tie_low [[$inst getMaster] getName] }
    CORE_TIEHIGH { set eco::tie_high [[$inst getMaster] getName] }
  }
}
global_route -start_incremental
source $::env(ECO_CHANGE)
note "change: [llength $eco::new_cells] cells and [llength $eco::new_nets] nets added,\
  [llength $eco::removals] cells to remove, [llength $eco::clock_requests] clock pins,\
  [llength $eco::ties] tied pins, [dict size $eco::changed_start_cells] start cells rewired,\
  [llength $eco::renamed] registers renamed"
foreach pair $eco::renamed {
  note "renamed [lindex $pair 0] to [lindex $pair 1]"
}

# Remove the dead cells
# A removed cell must drive nothing once the change is read.
set removed_nets 0
foreach name $eco::removals {
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          utl::error FLW 1510 "eco: $name is to be removed but still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        utl::error FLW 1511 "eco: $name is to be removed but still drives a port"
      }
    }
    lappend nets $net
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset eco::touched [$net getName]
      odb::dbNet_destroy $net
      incr removed_nets
    } else {
      eco::touch $net
    }
  }
}
note "removed [llength $eco::removals] cells and $removed_nets nets left without pins"

# Check that every new net is driven and read
foreach name $eco::new_nets {
  set net [$block findNet $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  set loads [expr {[llength [$net getITerms]] - $drivers}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    utl::error FLW 1515 "eco: new net $name has $drivers drivers"
  }
  if {$loads == 0} {
    note "new net $name drives nothing"
  }
}

# Check the new cells' inputs
# Only clock pins that wait for eco_clock and the scan pins of new
# registers may be open here.
set waiting {}
foreach request $eco::clock_requests {
  lappend waiting [lindex $request 0]/[lindex $request 1]
}
foreach name $eco::new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && "$name/$pin" ni $waiting && $pin ni {SE SI}} {
      utl::error FLW 1512 "eco: input $name/$pin is left open"
    }
  }
}

# Swap new flops for scan flops
# The same twin as in the flow's scan swap: the SDFH of the same drive and
# threshold. Synchronizers' first stages stay plain.
set scan_flops {}
foreach name $eco::new_cells {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive flavor]} {
    if {[is_register [$inst getMaster]]} {
      utl::error FLW 1513 "eco: new register $name is a $master_name, which has no scan twin in the flow"
    }
    continue
  }
  set skip 0
  foreach pattern $::env(SCAN_SKIP) {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    note "$name is a synchronizer's first stage and stays off the chains"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 1514 "eco: no scan twin for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  lappend scan_flops $name
}
note "[llength $scan_flops] new flops swapped for scan flops"

# Location of a pin or port, in DBU
proc pin_location {iterm_or_bterm} {
  if {[string match *dbITerm* $iterm_or_bterm]} {
    lassign [$iterm_or_bterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$iterm_or_bterm getInst] getBBox]
  } else {
    set box [$iterm_or_bterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the wanted spot of each new cell
# Each cell goes to the mean, over its nets, of the mean of the other pins on
# the net. Pins of new cells move with them, so the means are taken again
# until the spots settle.
set core [$block getCoreArea]
set core_center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set spots [dict create]
set links [dict create]
foreach name $eco::new_cells {
  set inst [$block findInst $name]
  set cell_links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set fixed {}
    set moving {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[lsearch -exact $eco::new_cells [$other_inst getName]] >= 0} {
        lappend moving [$other_inst getName]
      } else {
        lappend fixed [pin_location $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [pin_location $bterm]
    }
    if {[llength $fixed] + [llength $moving] > 0} {
      lappend cell_links [list $fixed $moving]
    }
  }
  dict set links $name $cell_links
  set points [concat {*}[lmap link $cell_links {lindex $link 0}]]
  if {[llength $points] > 0} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set spots $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  } else {
    dict set spots $name $core_center
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name cell_links} $links {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach link $cell_links {
      lassign $link fixed moving
      set net_x 0.0
      set net_y 0.0
      foreach point $fixed {
        set net_x [expr {$net_x + [lindex $point 0]}]
        set net_y [expr {$net_y + [lindex $point 1]}]
      }
      foreach other $moving {
        lassign [dict get $spots $other] x y
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
      }
      set pins [expr {[llength $fixed] + [llength $moving]}]
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr count
    }
    if {$count > 0} {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next $name [dict get $spots $name]
    }
  }
  set spots $next
}

# Rows of the core
# Each row is {y x_min x_max site_width orientation height}.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set step [$row getSpacing]
  lappend rows [list $y $x [expr {$x + [$row getSiteCount] * $step}] $step [$row getOrient] \
    [[$row getSite] getHeight]]
}
set row_height [lindex $rows 0 5]
set rows_at [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict lappend rows_at [lindex $rows $index 0] $index
}

# Cells that stand in each row, as hard cells and fill
# Fill may give way to a new cell, anything else may not.
proc occupancy {skip} {
  global block rows_at row_height
  set hard [dict create]
  set soft [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set filler [[$inst getMaster] isFiller]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      if {![dict exists $rows_at $y]} {
        continue
      }
      foreach index [dict get $rows_at $y] {
        if {$filler} {
          dict lappend soft $index [list [$box xMin] [$box xMax] $inst]
        } else {
          dict lappend hard $index [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  dict for {index spans} $hard {
    dict set hard $index [lsort -integer -index 0 $spans]
  }
  return [list $hard $soft]
}

# Put a cell on the free or filled sites nearest its wanted spot
# The spot is the cell's centre. Fill under the cell is removed. Returns the
# distance from the spot in DBU.
proc place_near {inst spot} {
  global rows hard soft removed_fill
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $spot spot_x spot_y
  set want_x [expr {$spot_x - $width / 2.0}]
  set want_y [expr {$spot_y - $height / 2.0}]

  set order {}
  for {set index 0} {$index < [llength $rows]} {incr index} {
    lappend order [list [expr {abs([lindex $rows $index 0] - $want_y)}] $index]
  }
  set best ""
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry row_distance index
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      break
    }
    lassign [lindex $rows $index] y x_min x_max step
    set spans {}
    if {[dict exists $hard $index]} {
      set spans [dict get $hard $index]
    }
    set start $x_min
    foreach span [concat $spans [list [list $x_max $x_max]]] {
      lassign $span left right
      set gap_end [expr {min($left, $x_max)}]
      if {$gap_end - $start >= $width} {
        set x [expr {$x_min + round(($want_x - $x_min) / $step) * $step}]
        set x [expr {max($start, min($x, $gap_end - $width))}]
        # Leave no gap of a single site beside the cell
        if {$x - $start == $step} {
          set x $start
        } elseif {$gap_end - $x - $width == $step && $gap_end - $width >= $start} {
          set x [expr {$gap_end - $width}]
        }
        set cost [expr {abs($x - $want_x) + $row_distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $x]
        }
      }
      set start [expr {max($start, $right)}]
    }
  }
  if {$best eq ""} {
    utl::error FLW 1520 "eco: no room for [$inst getName]"
  }

  lassign $best cost index x
  lassign [lindex $rows $index] y - - - orientation
  set kept {}
  if {[dict exists $soft $index]} {
    foreach span [dict get $soft $index] {
      lassign $span left right filler
      if {$left < $x + $width && $right > $x} {
        odb::dbInst_destroy $filler
        incr removed_fill
      } else {
        lappend kept $span
      }
    }
    dict set soft $index $kept
  }
  set spans {}
  if {[dict exists $hard $index]} {
    set spans [dict get $hard $index]
  }
  dict set hard $index [lsort -integer -index 0 [concat $spans [list [list $x [expr {$x + $width}]]]]]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set center_x [expr {$x + $width / 2.0}]
  set center_y [expr {$y + $height / 2.0}]
  return [expr {abs($center_x - $spot_x) + abs($center_y - $spot_y)}]
}

# Lock or release the start cells
proc lock_start {status} {
  global block start_cells
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 3] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}

# Legalize with every start cell held in place
proc legalize_locked {} {
  lock_start LOCKED
  detailed_placement
  lock_start PLACED
  check_placement -verbose
}

# Place the new cells
# Cells with the most nets go first.
set removed_fill 0
lassign [occupancy [dict create]] hard soft
set wanted {}
foreach name $eco::new_cells {
  set inst [$block findInst $name]
  lappend wanted [list [llength [dict get $links $name]] $name]
}
foreach entry [lsort -integer -decreasing -index 0 $wanted] {
  set name [lindex $entry 1]
  place_near [$block findInst $name] [dict get $spots $name]
}
legalize_locked
set worst_name ""
set worst 0
dict for {name spot} $spots {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $spot 0]) + \
    abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $spot 1])}]
  if {$distance >= $worst} {
    set worst $distance
    set worst_name $name
  }
}
note [format "placed %d new cells, %d fill cells removed, largest distance from the wanted spot %.2f um (%s)" \
  [llength $eco::new_cells] $removed_fill [expr {$worst / $dbu}] $worst_name]

# Follow a clock net up the tree to its port
# Returns the port and whether the way holds only buffers and an even count
# of inverters. Clock gates are passed when gated is 1.
proc clock_root {net gated} {
  set inversions 0
  set clean 1
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] [expr {$clean && $inversions % 2 == 0}]]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master] && $gated} {
      set clean 0
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(CK)?INV} $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" 0]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the ungated register leaves of each clock
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_register [$inst getMaster]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [lsearch -exact $eco::new_cells [$inst getName]] >= 0} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $leaves [$net getName]]} {
    lassign [clock_root $net 0] root clean
    dict set leaves [$net getName] [list $root $clean {}]
  }
  if {[lindex [dict get $leaves [$net getName]] 1]} {
    set entry [dict get $leaves [$net getName]]
    lset entry 2 [concat [lindex $entry 2] [list [inst_center $inst]]]
    dict set leaves [$net getName] $entry
  }
}

# Choose for each new register the leaf whose registers lie nearest
# A leaf takes new registers up to ECO_LEAF_GROWTH percent of its own
# count, and at least one. A lower bound spreads them over more leaves,
# each slowed less, but changes the paths of more registers.
set choices {}
set touched_leaves [dict create]
foreach request $eco::clock_requests {
  lassign $request name pin clock
  lassign [inst_center [$block findInst $name]] x y
  set best ""
  dict for {net_name entry} $leaves {
    lassign $entry root clean sinks
    if {$root ne $clock || !$clean} {
      continue
    }
    set room [expr {max(1, int([llength $sinks] * $::env(ECO_LEAF_GROWTH) / 100))}]
    if {[dict exists $touched_leaves $net_name] && [dict get $touched_leaves $net_name] >= $room} {
      continue
    }
    foreach sink $sinks {
      set distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net_name]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 1521 "eco: no ungated register leaf of $clock for $name"
  }
  lappend choices [concat $request $best]
  dict incr touched_leaves [lindex $best 1]
}

# Mean late clock arrival at the slow corner over a leaf's start registers
proc leaf_arrival {net_name} {
  set sum 0.0
  set count 0
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![dict exists $::start_cells [$inst getName]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 [sta::db_to_sta_pin $iterm]}
    if {[regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late] && [string is double -strict $late]} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

set leaf_before [dict create]
foreach net_name [dict keys $touched_leaves] {
  dict set leaf_before $net_name [list [llength [[$block findNet $net_name] getITerms]] [leaf_arrival $net_name]]
}

# Hang the new registers on their leaves
foreach choice $choices {
  lassign $choice name pin clock distance net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    eco::touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
  eco::touch [$block findNet $net_name]
  note [format "%s/%s on %s, %.1f um from its nearest register" $name $pin $net_name [expr {$distance / double($dbu)}]]
}

# Read the start's chains
# A chain is its header, then its own flops, lockup latches and the
# chains of blocks in order.
set channel [open $::env(ECO_START_CHAINS)]
set chain_lines [split [string trimright [read $channel] \n] \n]
close $channel

# Take the new names of renamed registers
set renamed [dict create]
foreach pair $eco::renamed {
  dict set renamed {*}$pair
}
set chains {}
foreach line $chain_lines {
  if {[dict exists $renamed $line]} {
    set line [dict get $renamed $line]
  }
  if {[lindex $line 0] eq "chain"} {
    lappend chains [list $line {}]
  } elseif {[llength $chains] == 0} {
    utl::error FLW 1530 "eco: $::env(ECO_START_CHAINS) does not begin with a chain"
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list $line]]
  }
}

# Join each new scan flop to the chain of its clock
# It goes in just ahead of the nearest flop of its chain on the same clock
# leaf, or of the nearest on its clock where its leaf has none, and takes
# that flop's scan input and enable.
foreach name $scan_flops {
  set inst [$block findInst $name]
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 1531 "eco: new flop $name has no clock"
  }
  set clock [lindex [clock_root $clock_net 1] 0]
  set chain_index -1
  for {set index 0} {$index < [llength $chains]} {incr index} {
    if {[lindex [lindex $chains $index 0] 2] eq $clock} {
      set chain_index $index
      break
    }
  }
  if {$chain_index < 0} {
    utl::error FLW 1532 "eco: no chain on clock '$clock' for $name"
  }
  lassign [inst_center $inst] x y
  set best ""
  set position 0
  foreach line [lindex $chains $chain_index 1] {
    if {[llength $line] == 1} {
      set flop [$block findInst $line]
      if {$flop eq "NULL"} {
        utl::error FLW 1533 "eco: chain flop $line is not in the design"
      }
      lassign [inst_center $flop] flop_x flop_y
      set same_leaf [expr {[[$flop findITerm CLK] getNet] eq $clock_net ? 0 : 1}]
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $same_leaf < [lindex $best 0] ||
          ($same_leaf == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $same_leaf $distance $flop $position]
      }
    }
    incr position
  }
  if {$best eq ""} {
    utl::error FLW 1534 "eco: chain $chain_index has no flop of its own"
  }
  lassign $best - distance next position

  set next_input [$next findITerm SI]
  set source [$next_input getNet]
  set output [$inst findITerm QN]
  set output_net [$output getNet]
  if {$output_net eq "NULL"} {
    set output_net [odb::dbNet_create $block "${name}_scan_qn"]
    $output connect $output_net
  }
  $next_input disconnect
  [$inst findITerm SI] connect $source
  $next_input connect $output_net
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  foreach net [list $source $output_net [[$next findITerm SE] getNet]] {
    eco::touch $net
  }

  set entry [lindex $chains $chain_index]
  set members [linsert [lindex $entry 1] $position $name]
  set header [lindex $entry 0]
  lset header 5 [expr {[lindex $header 5] + 1}]
  lset chains $chain_index [list $header $members]
  note [format "%s joins chain %d ahead of %s, %.1f um away" $name $chain_index [$next getName] \
    [expr {$distance / double($dbu)}]]
}

# Write the new chain list
set channel [open $::env(ECO_CHAINS_OUT) w]
foreach chain $chains {
  puts $channel [join [lindex $chain 0] " "]
  foreach line [lindex $chain 1] {
    puts $channel $line
  }
}
close $channel
note "chains: [join [lmap chain $chains {format {%d flops on %s} [lindex $chain 0 5] [lindex $chain 0 2]}] {, }]"

global_connect

# Route the nets whose pins changed
# The incremental session updates their global routes, their old wires go,
# and the detailed router wires them again.
set drc_round 0
proc route_touched {nets} {
  global block drc_round
  global_route -end_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr drc_round
  set drc_file $::env(REPORTS_DIR)/eco_drc_$drc_round.rpt
  detailed_route -output_drc $drc_file -verbose 1
  set violations 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type*" $line]} {
        incr violations
      }
    }
    close $channel
  }
  note "routing round $drc_round: [llength $nets] nets rewired, $violations violations"
  return $violations
}

set touched_nets [dict keys $eco::touched]
foreach name $eco::new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
set violations [route_touched [lsort -unique $touched_nets]]
extract_corners eco_placed
note "placed and routed: [corner_slacks]"

# Endpoints of the changed paths
# These are the endpoints that the new cells and the rewired pins reach,
# the new registers' inputs, and the registers on the clock leaves that
# took new registers, with all that those registers reach. Buffers of the
# repair add none, so the set stays that of the change.
proc changed_endpoints {} {
  global block touched_leaves
  set sources {}
  set endpoints {}
  set registers {}
  foreach name $eco::new_cells {
    set inst [$block findInst $name]
    if {[is_register [$inst getMaster]]} {
      lappend registers $inst
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sources [sta::db_to_sta_pin $iterm]
      }
    }
  }
  foreach entry $eco::rewired_pins {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      lappend sources [sta::db_to_sta_pin $iterm]
    } elseif {[[$inst getMaster] isBlock] || ([is_register [$inst getMaster]] && $pin ne "CLK")} {
      lappend endpoints [sta::db_to_sta_pin $iterm]
    } elseif {[is_register [$inst getMaster]]} {
      lappend registers $inst
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sources [sta::db_to_sta_pin $output]
        }
      }
    }
  }
  foreach net_name [dict keys $touched_leaves] {
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]]} {
        lappend registers [$iterm getInst]
      }
    }
  }
  foreach inst $registers {
    foreach pin [$inst getITerms] {
      if {[$pin getNet] eq "NULL" || [[$pin getNet] isSpecial]} {
        continue
      }
      if {[$pin isOutputSignal]} {
        lappend sources [sta::db_to_sta_pin $pin]
      } elseif {[[$pin getMTerm] getName] ne "CLK"} {
        lappend endpoints [sta::db_to_sta_pin $pin]
      }
    }
  }
  if {[llength $sources] > 0} {
    set endpoints [concat $endpoints [get_fanout -from $sources -endpoints_only]]
  }
  set unique [dict create]
  foreach pin $endpoints {
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

# Worst setup and hold over the changed endpoints, and hold at the changed
# write-data pins with the register files' extra hold
proc worst_to {endpoints delay} {
  set worst ""
  if {[llength $endpoints] > 0} {
    foreach path [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return 1e6
  }
  return $worst
}

proc changed_slacks {endpoints write_data} {
  set setup [worst_to $endpoints max]
  set hold [worst_to $endpoints min]
  set_clock_uncertainty -hold $::macro_hold [get_pins $::macro_clock_pins]
  set write_hold [worst_to $write_data min]
  unset_clock_uncertainty -hold [get_pins $::macro_clock_pins]
  return [list $setup $hold $write_hold]
}

# Changed endpoints on the register files' write data
proc write_data_pins {endpoints} {
  set pins {}
  foreach pin $endpoints {
    set inst [pin_inst $pin]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [string match wdata_in* [get_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Hold every start cell and net off the worst paths to the endpoints
# Returns what was held, for release after the repair.
proc hold_all_but {endpoints delay} {
  global block start_cells
  set free_insts [dict create]
  set free_nets [dict create]
  foreach path [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      dict set free_insts [[$iterm getInst] getName] 1
      if {[$iterm getNet] ne "NULL"} {
        dict set free_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $free_insts [$inst getName]] &&
        [dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  note "[dict size $free_insts] cells and [dict size $free_nets] nets free for the repair of $delay paths"
  return $held
}

# Take the fill out, noting each cell
proc lift_fill {} {
  global block
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  return $fill
}

# Put the fill back where no new or grown cell stands
# Returns the count of fill cells left out.
proc restore_fill {fill} {
  global block db start_cells
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      dict lappend changed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set left_out 0
  foreach entry $fill {
    lassign $entry name master location orientation status
    lassign $location x y
    set master [$db findMaster $master]
    set right [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $changed $y]} {
      foreach span [dict get $changed $y] {
        if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      incr left_out
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $left_out
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin $::env(MACRO_CLOCK_PINS) {
      lappend macro_clock_pins [$inst getName]/$pin
    }
  }
}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          [lsearch -exact $::env(MACRO_CLOCK_PINS) [[$iterm getMTerm] getName]] < 0} {
        lappend macro_inputs [sta::db_to_sta_pin $iterm]
      }
    }
  }
}
set macro_hold $::env(MACRO_HOLD_UNCERTAINTY)
if {[info exists ::env(ECO_MACRO_HOLD_UNCERTAINTY)] && $::env(ECO_MACRO_HOLD_UNCERTAINTY) ne ""} {
  set macro_hold $::env(ECO_MACRO_HOLD_UNCERTAINTY)
}
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)

# Repair the changed paths
# Every start cell and net off the worst paths to the changed endpoints is
# held by dont_touch, so the repair sizes and buffers only those paths. A
# second hold pass asks the register files' extra hold at the changed
# write-data pins, as the tree stage's repair does. The repair makes room
# for hold cells by pushing cells aside, so the start cells are locked, and
# the fill is taken out meanwhile and put back wherever no new cell stands.
set repair_cells {}
set resized_back {}
set rounds $::env(ECO_REPAIR_ROUNDS)
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set endpoints [changed_endpoints]
  set write_data [write_data_pins $endpoints]
  lassign [changed_slacks $endpoints $write_data] worst_setup worst_hold worst_write_hold
  set electrical [electrical_violations]
  note [format "repair round %d: %d changed endpoints, worst setup %.1f, hold %.1f, %d write-data pins with hold %.1f under the register files' %s ps, %d pins over a limit" \
    $round [llength $endpoints] $worst_setup $worst_hold [llength $write_data] $worst_write_hold $macro_hold $electrical]
  if {$worst_setup >= $setup_margin && $worst_hold >= $hold_margin && $worst_write_hold >= $hold_margin &&
      $electrical <= $start_electrical} {
    break
  }
  if {$round > $rounds} {
    note "changed paths still short of the margins after $rounds repair rounds"
    break
  }

  set before_repair [dict create]
  foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
  }
  set fill [lift_fill]
  lock_start LOCKED
  global_route -start_incremental

  # Repair slew, load and fanout, then setup and hold to the flow's margins
  # A tenth of each slew limit is kept in hand, as in the flow's ECO round,
  # for the routing that follows.
  set held [hold_all_but $endpoints min_max]
  repair_design -slew_margin 10
  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_remap -skip_cell_moves -skip_placing_again -skip_last_gasp -verbose
  foreach object $held {
    $object setDoNotTouch 0
  }

  # Repair hold at the write-data pins with the extra uncertainty
  # The uncertainty sits on the register files' clock pins and so reaches
  # every input of theirs. Hold at the inputs other than the changed
  # write-data pins is left out of this pass, or the repair would stop on
  # start paths that it may not touch.
  if {[llength $write_data] > 0} {
    set held [hold_all_but $write_data min]
    set others {}
    foreach pin $macro_inputs {
      if {[lsearch -exact $write_data $pin] < 0} {
        lappend others $pin
      }
    }
    if {[llength $others] > 0} {
      set_false_path -hold -to $others
    }
    set_clock_uncertainty -hold $macro_hold [get_pins $macro_clock_pins]
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -verbose
    unset_clock_uncertainty -hold [get_pins $macro_clock_pins]
    if {[llength $others] > 0} {
      unset_path_exceptions -hold -to $others
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
  }

  # Step up a new cell that drives a pin over the slew limit
  # As in the flow's ECO round, a tenth of the limit is kept in hand for the
  # routing that follows, and a hold cell gives way to a plain buffer. Start
  # cells are left to the repair above. The tighter limit stays for the
  # later rounds' repair as well.
  set_max_transition 288 [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[dict exists $start_cells $name] ||
          ![regexp {^(HB[1-4]xp67|BUFx[23]|INVx[12])(_ASAP7_75t_[A-Z]+)$} $master -> kind suffix]} {
        continue
      }
      set stronger [expr {[string match INV* $kind] ? "INVx4$suffix" : "BUFx4$suffix"}]
      replace_cell $inst $stronger
      note "repair round $round: $name from $master to $stronger for the slew at $pin"
    }
  }
  lock_start PLACED

  # Sort out what the repair changed
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
      lappend added $name
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set repair_cells [concat $repair_cells $added]

  # Give a start cell that grew into its neighbour its old size back
  set skip [dict create]
  foreach name [concat $added $resized] {
    dict set skip $name 1
  }
  lassign [occupancy $skip] hard soft
  foreach name $resized {
    set inst [$block findInst $name]
    if {![dict exists $start_cells $name]} {
      continue
    }
    set box [$inst getBBox]
    foreach index [dict get $rows_at [$box yMin]] {
      if {![dict exists $hard $index]} {
        continue
      }
      foreach span [dict get $hard $index] {
        if {[lindex $span 0] < [$box xMax] && [lindex $span 1] > [$box xMin]} {
          $inst swapMaster [$db findMaster [dict get $before_repair $name]]
          lappend resized_back $name
          break
        }
      }
      if {[lsearch -exact $resized_back $name] >= 0} {
        break
      }
    }
  }

  # Legalize the new buffers and put the fill back
  legalize_locked
  set left_out [restore_fill $fill]
  incr removed_fill $left_out
  global_connect
  note "repair round $round: [llength $added] buffers added, [llength $resized] cells resized,\
    [llength $resized_back] start cells resized back, $left_out fill cells left out"

  set touched_nets {}
  foreach name [concat $added $resized] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched_nets [$net getName]
      }
    }
  }
  set violations [route_touched [lsort -unique $touched_nets]]
  extract_corners eco_repair_$round
}

# Count what changed against the start
set end_slacks [endpoint_slacks]
set end_summary [corner_slacks]
set added 0
set resized {}
set moved {}
set added_masters [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_cells $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
    continue
  }
  lassign [dict get $start_cells $name] master location orientation status
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {$location ne [$inst getLocation] || $orientation ne [$inst getOrient] || $status ne [$inst getPlacementStatus]} {
    lappend moved $name
  }
}
set removed_fill_total 0
set removed_cells 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    if {[[$db findMaster [lindex $entry 0]] isFiller]} {
      incr removed_fill_total
    } else {
      incr removed_cells
    }
  }
}
set end_wires [wire_signatures]
set rerouted 0
set new_wired 0
dict for {name signature} $end_wires {
  if {![dict exists $start_wires $name]} {
    incr new_wired
  } elseif {[dict get $start_wires $name] ne $signature} {
    incr rerouted
  }
}
note "cells: $added added ([llength $repair_cells] of them by the repair), $removed_cells removed,\
  [llength $resized] resized, [llength $moved] moved, $removed_fill_total fill cells removed"
note "added by master: [lsort -stride 2 -index 0 $added_masters]"
if {[llength $resized] > 0} {
  note "resized: [join $resized {, }]"
}
if {[llength $moved] > 0} {
  note "moved: [join $moved {, }]"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.rpt]
note "nets: $rerouted start nets rewired, $new_wired new nets wired, final routing round with $violations violations,\
  $antennas antenna violations"
set end_electrical [electrical_violations]
note "before: $start_summary, $start_electrical pins over a slew, capacitance or fanout limit"
note "after: $end_summary, $end_electrical pins over a slew, capacitance or fanout limit"
dict for {net_name entry} $leaf_before {
  lassign $entry pins arrival
  note [format "clock leaf %s: %d to %d pins, mean arrival of its start registers at slow %+.1f ps" $net_name \
    [expr {$pins - 1}] [expr {[llength [[$block findNet $net_name] getITerms]] - 1}] [expr {[leaf_arrival $net_name] - $arrival}]]
}

# Start paths whose slack moved most
# A start path is the worst path to a start endpoint that passes no new
# cell and no pin that the change rewired, from its startpoint on.
set new_names [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}
set rewired [dict create]
foreach entry $eco::rewired_pins {
  dict set rewired [join $entry /] 1
}
set moves {}
dict for {key slack} $end_slacks {
  if {[dict exists $start_slacks $key]} {
    set change [expr {$slack - [dict get $start_slacks $key]}]
    if {abs($change) >= 0.05} {
      lappend moves [list [expr {abs($change)}] $change $key [dict get $start_slacks $key] $slack]
    }
  }
}
set counts {}
foreach bound {0.05 0.5 2 5} {
  set count 0
  foreach move $moves {
    if {[lindex $move 0] >= $bound} {
      incr count
    }
  }
  lappend counts "$count by $bound ps"
}
note "endpoint slacks moved: [join $counts {, }]"
set listed 0
foreach move [lsort -real -decreasing -index 0 $moves] {
  lassign $move - change key before after
  lassign $key kind endpoint
  if {$kind eq "setup"} {
    set path [find_timing_paths -to [dict get $endpoint_pins $endpoint] -path_delay max -scenes slow]
  } else {
    set path [find_timing_paths -to [dict get $endpoint_pins $endpoint] -path_delay min -scenes fast]
  }
  if {$path eq ""} {
    continue
  }
  set path [lindex $path 0]
  set through_new 0
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $new_names $name] || [dict exists $rewired $name/[[$iterm getMTerm] getName]]} {
      set through_new 1
    }
  }
  if {$through_new} {
    continue
  }
  note [format "moved %s at %s, now from %s: %.1f to %.1f ps (%+.1f)" $kind $endpoint \
    [get_full_name [get_property $path startpoint]] $before $after $change]
  incr listed
  if {$listed == 10} {
    break
  }
}

# Write the database, its constraints and the chains
write_db $::env(ECO_OUTPUT_DB)
write_sdc $::env(ECO_OUTPUT_SDC)
close $report
if {[llength $moved] > 0 || $violations > 0 || $antennas > 0} {
  utl::error FLW 1540 "eco: [llength $moved] start cells moved, $violations routing and $antennas antenna violations left"
}
