# Scan chain order by clock branch

# Once the tree is built, each chain's own flops are put in order of their
# clock branch: the flops of one leaf driver stand together, the leaves of one
# clock gate stand together, and groups follow one another as the stitch
# placed them. A shift hop then crosses between branches only at a group's
# end, where the clock skew between launch and capture can be large at FF.
# Each chain keeps its flops, its length and its lockup latches.

set block [ord::get_db_block]
set placed_chains $::env(LEVEL_BUILD)/scan_chains.placed.txt
set chain_file $::env(LEVEL_BUILD)/scan_chains.txt

# Leaf driver and nearest clock gate of a register
# Walks up through buffers and inverters; the gate is empty where none lies
# between the register and the clock port.
proc scan_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  set gate ""
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$leaf eq ""} {
    set leaf root
  }
  return [list $leaf $gate]
}

# Output net of a scan flop, made where the flop had none
proc scan_output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Load pin on a net that leads to a given pin
# Placement repair may have put repeaters between the last flop and the
# pin that it feeds; the chain is then moved at the first repeater.
proc scan_entry {pin net} {
  while {$pin ne "NULL"} {
    set pin_net [$pin getNet]
    if {$pin_net eq "NULL"} {
      return NULL
    }
    if {$pin_net eq $net} {
      return $pin
    }
    set driver NULL
    foreach iterm [$pin_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return NULL
    }
    set pin [$driver findITerm A]
  }
  return NULL
}

# Remove repeaters and nets that drive nothing
proc scan_sweep {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
        odb::dbNet_destroy $input_net
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# Read the chains as the stitch made them
if {![file readable $placed_chains]} {
  utl::error FLW 960 "scan order: no chain file $placed_chains"
}
set channel [open $placed_chains]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set chains {}
foreach line $lines {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [list $line {} {}]
  } elseif {[llength $chains] == 0} {
    utl::error FLW 961 "scan order: $placed_chains does not begin with a chain"
  } elseif {[lindex $line 0] in {lockup block}} {
    lset chains end 2 [concat [lindex $chains end 2] [list $line]]
  } elseif {[llength [lindex $chains end 2]] > 0} {
    utl::error FLW 962 "scan order: flop $line stands after a partition's chain"
  } else {
    lset chains end 1 [concat [lindex $chains end 1] [list $line]]
  }
}

# Order and stitch again each chain's own flops
set output [open $chain_file w]
set total_hops 0
set total_crossings 0
set total_gate_crossings 0
set chain_flops {}
foreach chain $chains {
  lassign $chain header names rest
  set number [lindex $header 1]
  set insts [lmap name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 963 "scan order: chain $number lists $name, which is not in the design"
    }
    set inst
  }]

  # Find the chain's source and the pin that its last flop feeds
  set source [[[lindex $insts 0] findITerm SI] getNet]
  set last_net [[[lindex $insts end] findITerm QN] getNet]
  if {[llength $rest] > 0} {
    set next [$block findInst [lindex $rest 0 1]]
    set sink [$next findITerm D]
  } else {
    set sink [[$block findInst scan_out_inverter_$number] findITerm A]
  }
  set sink [scan_entry $sink $last_net]
  if {$sink eq "NULL"} {
    utl::error FLW 964 "scan order: chain $number does not end where $placed_chains says"
  }

  # Key each flop by its gate or leaf, then its leaf, then its place
  set clusters [dict create]
  set leaves [dict create]
  set keyed {}
  set index 0
  foreach inst $insts {
    lassign [scan_branch $inst] leaf gate
    set cluster [expr {$gate ne "" ? "gate $gate" : "leaf $leaf"}]
    dict lappend clusters $cluster $index
    dict lappend leaves $leaf $index
    lappend keyed [list $cluster $leaf $index $inst]
    incr index
  }
  set mean {}
  foreach table [list $clusters $leaves] {
    dict for {key indices} $table {
      dict set mean $key [expr {double([tcl::mathop::+ {*}$indices]) / [llength $indices]}]
    }
  }
  set keyed [lmap item $keyed {
    lassign $item cluster leaf index inst
    list [dict get $mean $cluster] [dict get $mean $leaf] $index $inst $cluster $leaf
  }]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -real -index 0 $keyed]

  # Stitch the flops in the new order
  set net $source
  set crossings 0
  set gate_crossings 0
  set previous {}
  foreach item $keyed {
    lassign $item - - - inst cluster leaf
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [scan_output_net $inst]
    if {$previous ne ""} {
      if {[lindex $previous 1] ne $leaf} {
        incr crossings
      }
      if {[lindex $previous 0] ne $cluster} {
        incr gate_crossings
      }
    }
    set previous [list $cluster $leaf]
  }
  $sink disconnect
  $sink connect $net

  lappend chain_flops {*}$insts

  puts $output $header
  foreach item $keyed {
    puts $output [[lindex $item 3] getName]
  }
  foreach line $rest {
    puts $output $line
  }
  set hops [expr {[llength $keyed] - 1}]
  incr total_hops $hops
  incr total_crossings $crossings
  incr total_gate_crossings $gate_crossings
  puts "scan order: chain $number, [llength $keyed] flops in [dict size $clusters] clock groups\
    and [dict size $leaves] leaves, $crossings of $hops hops between leaves, $gate_crossings between groups"
}
close $output
puts "scan order: [scan_sweep] repeaters left without a load removed"

# Drop output nets that only the chain read
foreach inst $chain_flops {
  set qn [$inst findITerm QN]
  set qn_net [$qn getNet]
  if {$qn_net ne "NULL" && [llength [$qn_net getITerms]] == 1 && [llength [$qn_net getBTerms]] == 0} {
    $qn disconnect
    odb::dbNet_destroy $qn_net
  }
}
puts "scan order: $total_crossings of $total_hops hops between leaves, $total_gate_crossings between clock groups"
