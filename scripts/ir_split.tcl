# Static drop at the worst bank, by segment

proc progress {message} {
  puts "ir_split: $message"
}

proc stop {message} {
  puts "ir_split: FAIL $message"
  exit 2
}

# Check the inputs
foreach name {IR_SPLIT_DEF IR_SPLIT_LEFS IR_SPLIT_RC IR_SPLIT_POWER IR_SPLIT_BLOCK_REPORTS
  IR_SPLIT_SOURCES IR_SPLIT_VOLTS IR_SPLIT_NETS IR_SPLIT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set out $::env(IR_SPLIT_OUT)
set volts $::env(IR_SPLIT_VOLTS)
set nets $::env(IR_SPLIT_NETS)
foreach file [list $::env(IR_SPLIT_DEF) $::env(IR_SPLIT_RC) $::env(IR_SPLIT_POWER) $::env(IR_SPLIT_SOURCES) \
  {*}$::env(IR_SPLIT_LEFS) {*}$::env(IR_SPLIT_BLOCK_REPORTS)] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}
file mkdir $out

# Read the routed top
foreach lef $::env(IR_SPLIT_LEFS) {
  if {[catch {read_lef $lef} message]} {
    stop "can't read $lef: $message"
  }
}
if {[catch {read_def $::env(IR_SPLIT_DEF)} message]} {
  stop "can't read $::env(IR_SPLIT_DEF): $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
progress "layout [$block getName] from $::env(IR_SPLIT_DEF), [llength [$block getInsts]] instances"

# Read resistances from the technology LEF
# The first LEF is the technology LEF. RESISTANCE RPERSQ gives a routing
# layer's ohms per square and RESISTANCE a cut's ohms per cut.
set lef_ohms [dict create]
set channel [open [lindex $::env(IR_SPLIT_LEFS) 0]]
set layer ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    continue
  }
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set lef_ohms $layer $value
  }
}
close $channel

# Read the kit's wire and via resistances
# set_layer_rc takes the Liberty unit, kilohms, per micron of a wire and per
# cut of a via. A wire's figure times the layer's minimum width gives ohms per
# square.
set kit_ohms [dict create]
set channel [open $::env(IR_SPLIT_RC)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    set width [expr {double([[$tech findLayer $name] getWidth]) / $dbu}]
    dict set kit_ohms $name [expr {$value * 1000.0 * $width}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name value]} {
    dict set kit_ohms $name [expr {$value * 1000.0}]
  }
}
close $channel

# Set every layer up to the top of the grid
# A layer with no figure in either file takes that of the next lower layer of
# its kind. In this kit that holds for M8, M9 and V9. M8 and M9 have a wider
# pitch than M7 and are taken to be no thinner, so M7's sheet resistance is
# the pessimistic choice for them.
set top_level 0
foreach name $nets {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
if {$top_level == 0} {
  stop "the nets $nets have no supply wires"
}
set last [dict create ROUTING "" CUT ""]
foreach layer [$tech getLayers] {
  set kind [$layer getType]
  if {$kind ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  if {$kind eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    break
  }
  if {[dict exists $lef_ohms $name]} {
    set ohms [dict get $lef_ohms $name]
    set origin "technology LEF"
  } elseif {[dict exists $kit_ohms $name]} {
    set ohms [dict get $kit_ohms $name]
    set origin "kit RC table"
  } elseif {[dict get $last $kind] ne ""} {
    lassign [dict get $last $kind] lower ohms
    set origin "none given, as $lower"
  } else {
    if {$kind eq "ROUTING"} {
      stop "no resistance for $name"
    }
    continue
  }
  $layer setResistance $ohms
  dict set last $kind [list $name $ohms]
  progress [format "resistance %-3s %8.3f %s (%s)" $name $ohms [expr {$kind eq "CUT" ? "ohm per cut" : "ohm/sq"}] $origin]
}

# Read each instance's power
set channel [open $::env(IR_SPLIT_POWER)]
set header [split [gets $channel] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  stop "$::env(IR_SPLIT_POWER) has no instance and total_w columns"
}
set table [dict create]
set number 1
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line "\t"]
  set watts [lindex $fields $power_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $watts]} {
    stop "unparsed line $number of $::env(IR_SPLIT_POWER)"
  }
  dict set table [lindex $fields $name_column] $watts
}
close $channel

# Read each block's own power
set block_watts [dict create]
foreach report $::env(IR_SPLIT_BLOCK_REPORTS) {
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {"top"\s*:\s*"([^"]+)"} $text -> top] ||
      ![regexp {"power_mw"\s*:\s*([0-9.eE+-]+)} $text -> milliwatts]} {
    stop "$report gives no top and power_mw"
  }
  dict set block_watts $top [expr {$milliwatts / 1000.0}]
  progress "block $top draws $milliwatts mW ($report)"
}

# Give each instance its power
# A block's row in the table is replaced by its own total, which the solver
# spreads over the block's supply pins.
set total 0.0
set missing {}
set blocks {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $block_watts $master]} {
      stop "no power report for block $master of $name"
    }
    set watts [dict get $block_watts $master]
    lappend blocks $inst
  } elseif {[dict exists $table $name]} {
    set watts [dict get $table $name]
  } else {
    lappend missing $name
    continue
  }
  dict unset table $name
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
}
if {[llength $missing] > 0} {
  stop "[llength $missing] instances have no power, first [lindex $missing 0]"
}
if {[dict size $table] > 0} {
  stop "[dict size $table] rows of the power table name no instance, first [lindex [dict keys $table] 0]"
}
if {[llength $blocks] == 0} {
  stop "the layout has no block instances"
}
set block_names [dict create]
foreach inst $blocks {
  dict set block_names [$inst getName] 1
}
progress [format "%.1f mW in all, %d blocks" [expr {$total * 1000}] [llength $blocks]]

# Read the bump feed points
set bumps [dict create]
set channel [open $::env(IR_SPLIT_SOURCES)]
set number 0
set current ""
while {[gets $channel line] >= 0} {
  incr number
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[[A-Za-z_.]+\]\s*$} $line]} {
    continue
  }
  if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> current]} {
    dict set bumps $current {}
    continue
  }
  if {$current ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
    dict lappend bumps $current [list $layer $x $y]
    continue
  }
  if {$current ne "" && [regexp {^\s*\]\s*$} $line]} {
    set current ""
    continue
  }
  stop "unparsed line $number of $::env(IR_SPLIT_SOURCES)"
}
close $channel

# Collect a net's shapes on one layer that lie over a box
# Wires are clipped to the box, vias are kept whole.
proc shapes_over {net layer box {vias 0}} {
  lassign $box x1 y1 x2 y2
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] != $vias} {
        continue
      }
      if {$vias} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne $layer} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      set low_x [expr {max($x1, [$shape xMin])}]
      set low_y [expr {max($y1, [$shape yMin])}]
      set high_x [expr {min($x2, [$shape xMax])}]
      set high_y [expr {min($y2, [$shape yMax])}]
      if {$low_x >= $high_x || $low_y >= $high_y} {
        continue
      }
      if {$vias} {
        if {$low_x > [$shape xMin] || $low_y > [$shape yMin] || $high_x < [$shape xMax] || $high_y < [$shape yMax]} {
          continue
        }
      }
      lappend shapes [list $layer $low_x $low_y $high_x $high_y]
    }
  }
  return $shapes
}

# Feed a net at the given shapes
# The solver takes a net's pins as its sources, so the sources replace the
# pins. The pins that the grid made stay in the network as wires.
proc feed {net shapes} {
  set port [lindex [$net getBTerms] 0]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  }
  $pin setPlacementStatus FIRM
}

# Solve a net and read the drop at every instance
# Returns the drop in volts by instance name, the worst point and the worst
# point outside the blocks.
proc solve {net_name analysis volts ground} {
  set path $::out/$net_name.$analysis.voltage.csv
  file delete $path
  if {[catch {analyze_power_grid -net $net_name -voltage_file $path} message]} {
    stop "$net_name fed at $analysis: $message"
  }
  if {![file readable $path]} {
    stop "$net_name fed at $analysis: the solver wrote no $path"
  }
  set channel [open $path]
  gets $channel
  set drops [dict create]
  set worst [list "" -1 0 0]
  set worst_cell $worst
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    if {![regexp {^(.+),[^,]*,[^,]*,([^,]+),([^,]+),([^,]+)$} $line -> name x y voltage] ||
        ![string is double -strict $voltage]} {
      stop "unparsed line $number of $path"
    }
    set drop [expr {$ground ? $voltage : $volts - $voltage}]
    if {![dict exists $drops $name] || $drop > [dict get $drops $name]} {
      dict set drops $name $drop
    }
    if {$drop > [lindex $worst 1]} {
      set worst [list $name $drop $x $y]
    }
    if {$drop > [lindex $worst_cell 1] && ![dict exists $::block_names $name]} {
      set worst_cell [list $name $drop $x $y]
    }
  }
  close $channel
  if {[dict size $drops] == 0} {
    stop "$net_name fed at $analysis: $path lists no instance"
  }
  return [list $drops $worst $worst_cell]
}

proc millivolts {volts} {
  format "%.2f" [expr {$volts * 1000}]
}

proc percent {volts} {
  format "%.2f" [expr {100.0 * $volts / $::volts}]
}

proc microns {value} {
  format "%.3f" [expr {double($value) / $::dbu}]
}

set results [dict create]
foreach net_name $nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name"
  }
  set ground [expr {[$net getSigType] eq "GROUND"}]
  if {$ground} {
    set_pdnsim_net_voltage -net $net_name -voltage 0
  } else {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
  }
  if {![dict exists $bumps $net_name] || [llength [dict get $bumps $net_name]] == 0} {
    stop "$::env(IR_SPLIT_SOURCES) gives no feed point on $net_name"
  }

  # Turn the grid's pins into wires
  set ports [$net getBTerms]
  if {[llength $ports] == 0} {
    set ports [list [odb::dbBTerm_create $net $net_name]]
  }
  set wires [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set wires [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach port $ports {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![dict exists $wires $key]} {
          odb::dbSBox_create $swire [$box getTechLayer] {*}[lrange $key 1 end] STRIPE
        }
      }
      odb::dbBPin_destroy $pin
    }
  }
  foreach port [lrange $ports 1 end] {
    odb::dbBTerm_destroy $port
  }

  # Place each bump's pad on the strap under it
  # The pad is a square as wide as that strap.
  set pads {}
  foreach point [dict get $bumps $net_name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set width Inf
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer &&
            [$shape xMin] <= $x && $x <= [$shape xMax] && [$shape yMin] <= $y && $y <= [$shape yMax]} {
          set width [expr {min($width, min([$shape getDX], [$shape getDY]))}]
        }
      }
    }
    if {$width == Inf} {
      stop "$net_name bump at ([microns $x], [microns $y]) lies on no $layer strap"
    }
    set half [expr {$width / 2}]
    lappend pads [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
  set top_layer [lindex $pads 0 0]
  progress "$net_name: [llength $pads] bumps on $top_layer"

  # Feed at the bumps
  feed $net $pads
  lassign [solve $net_name bumps $volts $ground] drops worst worst_cell
  set bank ""
  foreach inst $blocks {
    set name [$inst getName]
    if {![dict exists $drops $name]} {
      stop "$net_name fed at the bumps: the solver gives no voltage for $name"
    }
    if {$bank eq "" || [dict get $drops $name] > [dict get $drops [$bank getName]]} {
      set bank $inst
    }
  }
  set bank_name [$bank getName]
  foreach {label point} [list "worst point" $worst "worst cell" $worst_cell] {
    lassign $point name drop x y
    progress "$net_name fed at the bumps: $label [millivolts $drop] mV ([percent $drop]%) at $name ($x, $y)"
  }
  progress "$net_name fed at the bumps: worst block $bank_name, [millivolts [dict get $drops $bank_name]] mV"
  dict set results $net_name bumps [dict get $drops $bank_name]
  dict set results $net_name bank $bank_name
  dict set results $net_name worst $worst
  dict set results $net_name worst_cell $worst_cell

  # Write the drop map of the bump analysis
  set channel [open $out/$net_name.bumps.map.tsv w]
  set die [$block getDieArea]
  puts $channel "die\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]"
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $drops $name]} {
      set box [$inst getBBox]
      puts $channel "$name\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]\t[millivolts [dict get $drops $name]]"
    }
  }
  close $channel

  # Find the layers between the bumps and the bank
  set bank_box [$bank getBBox]
  set area [list [$bank_box xMin] [$bank_box yMin] [$bank_box xMax] [$bank_box yMax]]
  set pin_layer ""
  foreach iterm [$bank getITerms] {
    if {[$iterm getNet] eq $net} {
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach shape [$pin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && ($pin_layer eq "" || [$layer getRoutingLevel] > [$pin_layer getRoutingLevel])} {
            set pin_layer $layer
          }
        }
      }
    }
  }
  if {$pin_layer eq ""} {
    stop "$bank_name has no pin on $net_name"
  }
  set upper_layer $top_layer
  set lower_layer ""
  for {set level [expr {[[$tech findLayer $top_layer] getRoutingLevel] - 1}]} {$level > [$pin_layer getRoutingLevel]} {incr level -1} {
    set layer [$tech findRoutingLayer $level]
    if {[llength [shapes_over $net [$layer getName] $area]] > 0} {
      set lower_layer [$layer getName]
      break
    }
  }
  if {$lower_layer eq ""} {
    stop "$net_name has no straps between $top_layer and [$pin_layer getName] over $bank_name"
  }
  dict set results $net_name layers [list $upper_layer $lower_layer [$pin_layer getName]]

  # Hold the grid over the bank at the supply, one level lower each time
  # The bumps stay, so that the rest of the top draws its current as before
  # and only the bank's own path changes.
  set landings [shapes_over $net [$pin_layer getName] $area 1]
  if {[llength $landings] == 0} {
    stop "no via lands on the [$pin_layer getName] pins of $bank_name on $net_name"
  }
  foreach {analysis shapes text} [list \
    upper [shapes_over $net $upper_layer $area] "$upper_layer straps over $bank_name" \
    lower [shapes_over $net $lower_layer $area] "$lower_layer straps over $bank_name" \
    pins $landings "via landings on the [$pin_layer getName] pins of $bank_name"] {
    feed $net [concat $pads $shapes]
    lassign [solve $net_name $analysis $volts $ground] drops
    dict set results $net_name $analysis [dict get $drops $bank_name]
    progress "$net_name fed at the bumps and [llength $shapes] $text: [millivolts [dict get $drops $bank_name]] mV"
  }
}

# Split each net's drop at its bank
foreach net_name $nets {
  lassign [lmap analysis {bumps upper lower pins} {dict get $results $net_name $analysis}] bumps upper lower pins
  dict set results $net_name split [list [expr {$bumps - $upper}] [expr {$upper - $lower}] [expr {$lower - $pins}] $pins $bumps]
}
lassign [dict get $results [lindex $nets 0] layers] upper lower pins
set labels [list "bumps and $upper" "$lower and its vias from $upper" "via stacks from $lower to $pins" \
  "bank's $pins pins" "total at the bank"]

# Print the table and write it out
set channel [open $out/split.tsv w]
puts $channel "net\tbank\tsegment\tdrop_mv\tdrop_pct"
set heading [format "%-32s" segment]
foreach net_name $nets {
  append heading [format "  %22s" "$net_name at [dict get $results $net_name bank]"]
}
progress $heading
foreach label $labels index {0 1 2 3 4} {
  set text [format "%-32s" $label]
  foreach net_name $nets {
    set value [lindex [dict get $results $net_name split] $index]
    append text [format "  %9s mV %7s %%" [millivolts $value] [percent $value]]
    puts $channel "$net_name\t[dict get $results $net_name bank]\t$label\t[millivolts $value]\t[percent $value]"
  }
  progress $text
}
close $channel

foreach net_name $nets {
  foreach {label key} {"worst point" worst "worst cell" worst_cell} {
    lassign [dict get $results $net_name $key] name drop x y
    progress "$net_name $label fed at the bumps: [millivolts $drop] mV ([percent $drop]% of $volts V) at $name ($x, $y)"
  }
}
progress "done, table in $out/split.tsv"
