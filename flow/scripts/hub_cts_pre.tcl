# Hub clock tree set-up

# Price clock leaf wires on M5
# The platform's estimate is far above the resistance of the upper layers.
# The trunk is priced by the layers that it will be routed on, M6 and M7.
set_wire_rc -clock -layer M5

# Keep every bank on the core clock net
# Each bank's clock pin is a sink whose view carries the insertion of its own
# tree (max_clock_tree_path), so the builder balances the pin against the
# top's registers with the bank's latency added.
set banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm $::env(BANK_CLOCK_PIN)] getNet]
  if {$net eq "NULL" || [$net getName] ne $::env(BANK_CLOCK_PIN)} {
    utl::error FLW 950 "cts: [$inst getName]/$::env(BANK_CLOCK_PIN) is not on the core clock net"
  }
  incr banks
}
puts "cts: $banks bank clock pins on the core clock net"
