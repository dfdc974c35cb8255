# Hub clock tree completion and timing repair

set block [ord::get_db_block]

# Read the constraints again against the built tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(HUB_SDC_FILE)
set_propagated_clock [all_clocks]

# Leave the static test controls untimed in the flow
# scan_en and test_mode are held by case analysis in both sign-off modes, and
# the scan outputs are timed in shift mode only, at 10 ns. Timed at the core
# period here, the controls' paths into the banks' ring domain could not be
# met, and repair would spend itself on them.
set_false_path -from [get_ports {scan_en test_mode}]
set_false_path -to [get_ports {scan_out[*]}]
estimate_parasitics -placement

# Early and late arrival of a clock's rising edge at a pin
proc hub_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] &&
      [string is double $early] && [string is double $late]} {
    return [list $early $late]
  }
  utl::error FLW 951 "cts: no arrival of $clock at $pin"
}

# Insertion of the bank's own tree from its view
# Returns the mean of the min and max clock tree paths at the given slew.
proc hub_view_latency {view pin slew} {
  set text [read [set file [open $view]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  regexp {index_1\("([^"]+)"\)} [string range $text [string first "template_2" $text] end] -> index
  set index [split $index ,]
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $start]
    regexp {values\("([^"]+)"\)} [string range $text $at end] -> values
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index [expr {$i - 1}]]
        set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] +
                         $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

# Free the hold cells for the bank clock buffers and the repair
# The flow bars every cell of less than one drive, the hold cells among
# them. Placement repair then took HB1xp67 for slew buffers on long nets.
unset_dont_use [get_lib_cells HB*xp67_*]

# Delay each bank's clock by one buffer at its pin
# The builder balances a bank's pin with its own tree's insertion from the
# view, on placement estimates, and leaves the banks' registers before the
# top's. The buffer stands just outside the bank's spine edge, under the pin,
# and its net joins the trunk's routing rule below.
if {[info exists ::env(HUB_BANK_CLOCK_BUFFER)] && $::env(HUB_BANK_CLOCK_BUFFER) ne ""} {
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set pin [$inst findITerm $::env(BANK_CLOCK_PIN)]
    set pin_box [$pin getBBox]
    set box [$inst getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    if {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] / double($units) + 0.5}]
    } else {
      set y [expr {[$box yMin] / double($units) - 1.0}]
    }
    set buffer [insert_buffer -buffer_cell $::env(HUB_BANK_CLOCK_BUFFER) \
      -load_pins [get_pins $name/$::env(BANK_CLOCK_PIN)] -location [list $x $y] \
      -buffer_name ${name}_clock_buffer -net_name ${name}_clock]
    puts "cts: [get_full_name $buffer] ($::env(HUB_BANK_CLOCK_BUFFER)) before $name/$::env(BANK_CLOCK_PIN) at [format {%.2f %.2f} $x $y]"
  }
  estimate_parasitics -placement
}

# Report the tree at the slow corner, the banks' own trees included
report_clock_latency -clock core_clk -scenes slow -include_internal_latency -digits 1
report_clock_skew -clock core_clk -scenes slow -digits 1
report_clock_skew -clock ring_clk -scenes slow -digits 1
set top_mean [mean_clock_arrival core_clk slow]
puts [format "cts: core_clk top registers, mean insertion at slow %.1f" $top_mean]
puts [format "cts: ring_clk top registers, mean insertion at slow %.1f" [mean_clock_arrival ring_clk slow]]

# Check each bank against the top's registers
# The flat arrival at a bank's registers is the arrival at its clock pin plus
# its own tree's insertion from the slow view.
set worst 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin "[$inst getName]/$::env(BANK_CLOCK_PIN)"
  lassign [hub_arrival $pin core_clk slow] early late
  set slew [get_property [get_pins $pin] slew_max]
  set inside [hub_view_latency $::env(BANK_SLOW_VIEW) $::env(BANK_CLOCK_PIN) $slew]
  set flat [expr {($early + $late) / 2 + $inside}]
  set worst [expr {max($worst, abs($flat - $top_mean))}]
  puts [format "cts: %s at %.1f to %.1f, own tree %.1f, registers at %.1f against %.1f" \
    $pin $early $late $inside $flat $top_mean]
}
puts [format "cts: banks within %.1f ps of the top's mean insertion" $worst]
if {$worst > $::env(HUB_BANK_BALANCE)} {
  utl::error FLW 952 "cts: a bank's registers lie [format %.1f $worst] ps from the top's, over $::env(HUB_BANK_BALANCE)"
}

# Ask more hold of the paths that the banks launch, in this repair alone
# At FF the routed wires took 9 ps on average and 18 ps at most from the
# tree stage's estimate of hold at the response stations, which capture
# what the banks launch, and about 2 ps (p90) elsewhere (run hold-split-1).
# The banks' early delays are derated for this repair, which asks more of
# those paths alone. A hold uncertainty on the stations' clock pins asked
# the same of their scan inputs too, which took 1,853 buffers there (layout
# hub-route-8). The constraints' own derate is set again after the repair,
# and the later stages time the constraints as they are.
set banks [get_cells -filter "ref_name == bank" *]
if {[llength $banks] == 0} {
  utl::error FLW 953 "cts: no bank instances found"
}
set_timing_derate -early -cell_delay $::env(HUB_BANK_EARLY_DERATE) $banks
puts "cts: [llength $banks] banks at an early derate of $::env(HUB_BANK_EARLY_DERATE) for the repair"

# Order the scan chains by clock branch
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# Repair setup and hold at both corners, then legalize
repair_timing_helper
set_timing_derate -early -cell_delay $::env(HUB_EARLY_DERATE) $banks

# Move buffers out of the station rows
# A station register holds most of the M2 tracks of its gcell, and a
# repeater in a station row pulls its bus segment along that row. Each buffer
# on a signal net in the spine east of the strip that stands in one of the
# HUB_BUFFER_FREE_ROWS rows next to a bank edge is moved to the first row
# beyond them, and the legalization below places it there. The tree's
# buffers and the banks' clock buffers stay where they are.
set free_rows [expr {[info exists ::env(HUB_BUFFER_FREE_ROWS)] ? $::env(HUB_BUFFER_FREE_ROWS) : 0}]
if {$free_rows > 0} {
  set east 1e9
  set spine_low 0
  set spine_high 1e12
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set east [expr {min($east, [$box xMin])}]
    if {[$inst getOrient] eq "MX"} {
      set spine_low [expr {max($spine_low, [$box yMax])}]
    } else {
      set spine_high [expr {min($spine_high, [$box yMin])}]
    }
  }
  set spine_rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $spine_low && [$row_box yMax] <= $spine_high && [$row_box xMax] > $east} {
      lappend spine_rows [$row_box yMin]
    }
  }
  set spine_rows [lsort -integer -unique $spine_rows]
  if {[llength $spine_rows] <= 2 * $free_rows} {
    utl::error FLW 954 "cts: [llength $spine_rows] spine rows, too few to keep $free_rows free at each edge"
  }
  set south_last [lindex $spine_rows [expr {$free_rows - 1}]]
  set south_target [lindex $spine_rows $free_rows]
  set north_first [lindex $spine_rows end-[expr {$free_rows - 1}]]
  set north_target [lindex $spine_rows end-$free_rows]
  set lifted {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set signal 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set signal 1
      }
    }
    if {!$signal} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $east || $y < [lindex $spine_rows 0] || $y > [lindex $spine_rows end]} {
      continue
    }
    if {$y <= $south_last} {
      $inst setLocation $x $south_target
    } elseif {$y >= $north_first} {
      $inst setLocation $x $north_target
    } else {
      continue
    }
    lappend lifted $inst
  }
  puts "cts: [llength $lifted] buffers moved out of the $free_rows rows next to each bank edge"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Count the moved buffers that legalization put back
if {$free_rows > 0} {
  set back 0
  foreach inst $lifted {
    set y [lindex [$inst getLocation] 1]
    if {$y <= $south_last || $y >= $north_first} {
      incr back
    }
  }
  puts "cts: $back of the moved buffers legalized back into those rows"
}

# Give the core clock trunk its routing rule
# The trunk is every net of the tree that drives only buffers, inverters and
# bank clock pins. It is routed on M6 and M7 (MIN_CLK_ROUTING_LAYER), at
# twice their width and spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set branches {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [$output getNet]
        }
      }
    } else {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend trunk $net
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  lappend pending {*}$branches
}
puts "cts: [llength $trunk] core clock trunk nets on rule clock_trunk"

# Report the repaired tree and slack
report_clock_latency -clock core_clk -scenes slow -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
