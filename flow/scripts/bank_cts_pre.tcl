# Clock tree set-up

# Price clock wires on M5
# The platform's estimate is far above the resistance of M5, where the tree
# is routed, and would make the tree look slow to the builder.
set_wire_rc -clock -layer M5

# Take the register files off the clock
# The builder would put them on a macro tree of their own and clock them well
# ahead of the flops. The post-tree hook hangs them on the register tree.
# A pin behind its own clock gate stays, since the gate is a sink of the
# register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gated 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
      }
    }
    if {$gated} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] register file clock pins held off the tree"
