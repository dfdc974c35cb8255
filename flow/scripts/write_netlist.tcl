# Database to netlist

read_db $::env(LEVEL_DB)

# Leave out taps and other cells without signal pins
# They carry no logic and have no timing view. Removing them here keeps the
# equivalence check from dropping cells itself, which could hide a real cell
# that its libraries lack.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "write netlist: leaving out [llength $physical_only] masters without signal pins"

write_verilog -remove_cells $physical_only $::env(LEVEL_NETLIST)
