# Hand-off abstract of a level

read_db $::env(HANDOFF_DB)

# Add the straps of the named layers to the supply pins
# The grid makes pins of its top layer alone, but the level above may join
# the straps below it too. The database is not saved.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set terms [$net getBTerms]
  if {[llength $terms] == 0} {
    error "handoff: supply net [$net getName] has no pin"
  }
  set pin [lindex [[lindex $terms 0] getBPins] 0]
  set added 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
      set layer [$box getTechLayer]
      if {[$layer getName] ni $::env(HANDOFF_STRAP_LAYERS)} continue
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr added
    }
  }
  puts "handoff: [$net getName] pin takes $added straps on $::env(HANDOFF_STRAP_LAYERS)"
}

# Write the abstract with every used layer blocked
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff: abstract in $::env(HANDOFF_LEF)"
