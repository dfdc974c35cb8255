# Commands of a change file

# A change file names cells and nets as the start netlist does. A bracket
# in a name read from Verilog is escaped in the database, so a name is
# looked up as given, then with its brackets escaped. New names are escaped
# the same way, so that the netlist written later names them as synthesis
# would.
namespace eval eco {
  variable new_cells {}
  variable new_nets {}
  variable touched [dict create]
  variable clock_requests {}
  variable ties {}
  variable removals {}
  variable changed_start_cells [dict create]
  variable rewired_pins {}
  variable renamed {}
  variable tie_count 0
  variable tie_low ""
  variable tie_high ""
}

proc eco::database_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  if {[string first "\\\[" $name] < 0} {
    set name [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

proc eco::find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [eco::database_name $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1501 "eco: no cell $name"
  }
  return $inst
}

proc eco::find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [eco::database_name $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1502 "eco: no net $name"
  }
  return $net
}

proc eco::find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1503 "eco: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc eco::touch {net} {
  variable touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# Note a pin of a start cell that the change rewires
proc eco::note_start_pin {inst pin} {
  variable new_cells
  variable changed_start_cells
  variable rewired_pins
  if {[lsearch -exact $new_cells [$inst getName]] < 0} {
    dict set changed_start_cells [$inst getName] 1
    lappend rewired_pins [list [$inst getName] $pin]
  }
}

proc eco_add_net {name} {
  set block [ord::get_db_block]
  set name [eco::database_name $name]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1504 "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  lappend eco::new_nets $name
  eco::touch [$block findNet $name]
}

proc eco_add_cell {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1505 "eco: no cell master $master_name"
  }
  set name [eco::database_name $name]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1506 "eco: cell $name exists already"
  }
  odb::dbInst_create $block $master $name
  lappend eco::new_cells $name
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco::find_inst $inst_name]
  set iterm [eco::find_pin $inst $pin]
  set net [eco::find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco::touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco::touch $net
  eco::note_start_pin $inst $pin
}

# Clock pins are joined once the registers are placed, to a leaf near them
proc eco_clock {inst_name pin clock} {
  set inst [eco::find_inst $inst_name]
  eco::find_pin $inst $pin
  if {[[ord::get_db_block] findBTerm $clock] eq "NULL"} {
    utl::error FLW 1507 "eco: no clock port $clock"
  }
  lappend eco::clock_requests [list [$inst getName] $pin $clock]
}

proc eco_tie {inst_name pin value} {
  set block [ord::get_db_block]
  set inst [eco::find_inst $inst_name]
  set iterm [eco::find_pin $inst $pin]
  switch -- $value {
    0 { set master [[ord::get_db] findMaster $::eco::tie_low] }
    1 { set master [[ord::get_db] findMaster $::eco::tie_high] }
    default { utl::error FLW 1508 "eco: a pin is tied to 0 or 1, not $value" }
  }
  incr eco::tie_count
  set name eco_tie_$eco::tie_count
  set tie [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco::touch $old
    $iterm disconnect
  }
  $iterm connect $net
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal]} {
      $output connect $net
    }
  }
  lappend eco::new_cells $name
  lappend eco::new_nets ${name}_net
  lappend eco::ties [list $name [$inst getName] $pin]
  eco::touch $net
  eco::note_start_pin $inst $pin
}

# Removals wait until the whole change is read, since the file may
# rewire a cell's loads after it names the cell
proc eco_remove_cell {inst_name} {
  set inst [eco::find_inst $inst_name]
  if {[lsearch -exact $eco::new_cells [$inst getName]] >= 0} {
    utl::error FLW 1509 "eco: [$inst getName] is new and can't be removed"
  }
  lappend eco::removals [$inst getName]
}

# Give a start register the name that synthesis gave it anew
# The cell stays in place and is still counted as a start cell.
proc eco_rename_cell {inst_name new_name} {
  set block [ord::get_db_block]
  set inst [eco::find_inst $inst_name]
  set old [$inst getName]
  set new_name [eco::database_name $new_name]
  if {[$block findInst $new_name] ne "NULL"} {
    utl::error FLW 1516 "eco: cell $new_name exists already"
  }
  $inst rename $new_name
  if {[dict exists $::start_cells $old]} {
    dict set ::start_cells $new_name [dict get $::start_cells $old]
    dict unset ::start_cells $old
  }
  if {[dict exists $eco::changed_start_cells $old]} {
    dict unset eco::changed_start_cells $old
    dict set eco::changed_start_cells $new_name 1
  }
  set eco::rewired_pins [lmap entry $eco::rewired_pins {
    expr {[lindex $entry 0] eq $old ? [list $new_name [lindex $entry 1]] : $entry}
  }]
  lappend eco::renamed [list $old $new_name]
}
