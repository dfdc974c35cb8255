# ECO round on a routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires for every corner
# A single extraction annotates one corner only, and the fast corner then
# timed its clock trees without wires: hold at FF read 40 ps better than
# in the final report. The parasitics are written once and read for each
# corner.
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco.spef
  write_spef $spef
  foreach corner [lmap corner [sta::corners] {$corner name}] {
    read_spef -corner $corner $spef
  }
}

# Worst setup and hold slack, in ps
proc slack_summary {} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  return "setup [lindex $setup end], hold [lindex $hold end]"
}

# Clear what the router left
# Extraction refuses a layout with a short, so the routed database is routed
# once more, from its own wires, before it is timed.
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Time the routed wires
extract_corners
puts "eco: before, [slack_summary]"

# Note every cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Pins over their slew limit, from the checker's violator report
proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Repair setup and hold at both corners
global_route -start_incremental
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)

# Rename this round's hold buffers
# The repair names them as the tree stage names its own, and the two
# stages' counts are read from the names.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] && ![dict exists $before $name]} {
    $inst rename eco_$name
    incr renamed
  }
}
puts "eco: $renamed hold buffers inserted"

# Mend the slews that the routed wires left over their limits
# A buffer that drives a pin over its limit is swapped for the strongest
# buffer of its threshold. Such pins sat at the far end of spine wires of
# about 110 um between two repeaters (run hub-signoff-3). A scan flop is swapped
# for the three-times flop, which still fits the stations' register pitch:
# the response stations' flops drove their first repeaters up to 0.356 ns
# (layout hub-route-8). A hold cell has less than one drive and gives way
# to a plain buffer where a long net follows it. repair_design on the routed database buffered some
# 3,300 nets instead, and the hold repair that followed took 5,800 buffers
# that the router could not wire.
proc stronger_master {master} {
  if {[regexp {^BUFx[0-9a-z]+(_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    set stronger BUFx16f$suffix
  } elseif {[regexp {^SDFHx[12](_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    set stronger SDFHx3$suffix
  } elseif {[regexp {^SDFHx3(_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    set stronger SDFHx4$suffix
  } elseif {[regexp {^HB[1-4]xp67(_ASAP7_75t_[A-Z]+)$} $master -> suffix]} {
    set stronger BUFx4$suffix
  } elseif {[regexp {^INVx(p33|p67|1|2|3)(_ASAP7_75t_[A-Z]+)$} $master -> size suffix]} {
    set stronger INVx4$suffix
  } else {
    return ""
  }
  return $stronger
}

# Keep a tenth of the kit's 320 ps slew limit in hand
# The second detailed route below moves slews by a few ps, and two hold
# cells that met the limit before it were 2 ps over it at sign-off (layout
# hub-route-14). Sign-off still judges the library's own limits.
set_max_transition 288 [current_design]

# Step a driver up once a round, while its pin stays over the limit
set mended 0
for {set round 1} {$round <= 2} {incr round} {
  set stepped {}
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $stepped $name]} {
        continue
      }
      dict set stepped $name 1
      set master [get_property $inst ref_name]
      set stronger [stronger_master $master]
      if {$stronger ne ""} {
        replace_cell $inst $stronger
        incr mended
        puts "eco: round $round, $name from $master to $stronger for the slew at $pin"
      } else {
        puts "eco: round $round, $name ($master) drives $pin over its slew limit and is left as it is"
      }
    }
  }
}
puts "eco: $mended drivers strengthened for slew"
detailed_placement

# Unroute the nets of new, resized or moved cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets touched"

# Route the touched nets again
if {[dict size $touched] > 0} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  extract_corners
}
puts "eco: after, [slack_summary], [llength [slew_violators]] pins over their slew limit"

write_db $::env(ECO_OUTPUT_DB)
