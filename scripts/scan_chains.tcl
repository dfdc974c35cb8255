#!/usr/bin/env tclsh
# Scan chain lengths and polarities

set usage "usage: tclsh scripts/scan_chains.tcl CHAIN_FILE ARGS_FILE ?-blocks BLOCK_CHAIN_FILE? ?-netlist NETLIST?"
if {[llength $argv] < 2 || [llength $argv] % 2 != 0} {
  puts stderr $usage
  exit 2
}
set options [dict create -blocks "" -netlist ""]
foreach {option value} [lrange $argv 2 end] {
  if {![dict exists $options $option]} {
    puts stderr $usage
    exit 2
  }
  dict set options $option $value
}
lassign $argv chain_path args_path
set block_path [dict get $options -blocks]
set netlist_path [dict get $options -netlist]

proc fail {message} {
  puts stderr "scan chains: $message"
  exit 1
}

# Parse one chain file into a list of chains
# Each chain becomes a dict of its counts, element names and blocks.
proc read_chains {path} {
  if {![file readable $path]} {
    fail "no chain file $path"
  }
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle

  set chains {}
  set current {}
  set line_number 0
  foreach line $lines {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set where "$path:$line_number"

    if {[lindex $words 0] eq "chain"} {
      if {![regexp {^chain ([0-9]+) (\S+) scan_in\[([0-9]+)\] scan_out\[([0-9]+)\] ([0-9]+)$} \
          $line -> number clock in_index out_index length]} {
        fail "$where: header not understood: $line"
      }
      if {$number != [llength $chains] + ($current ne "" ? 1 : 0)} {
        fail "$where: chain $number out of order"
      }
      if {$in_index != $number || $out_index != $number} {
        fail "$where: chain $number uses scan_in\[$in_index\] and scan_out\[$out_index\]"
      }
      if {$current ne ""} {
        lappend chains $current
      }
      set current [dict create number $number clock $clock header $length \
        flops 0 own 0 blocks 0 lockups 0 inversions 0 where $where]
      continue
    }

    if {$current eq ""} {
      fail "$where: element before the first chain header: $line"
    }
    switch -- [llength $words] {
      1 {
        dict incr current flops
        dict incr current own
        dict incr current inversions
        dict lappend current names [list [lindex $words 0] $where]
      }
      2 {
        if {[lindex $words 0] ne "lockup"} {
          fail "$where: line not understood: $line"
        }
        dict incr current lockups
        dict lappend current names [list [lindex $words 1] $where]
      }
      4 {
        lassign $words keyword instance block_chain block_length
        if {$keyword ne "block" || ![string is digit -strict $block_chain] ||
            ![string is digit -strict $block_length] || $block_length == 0} {
          fail "$where: line not understood: $line"
        }
        dict incr current flops $block_length
        dict incr current blocks
        dict incr current inversions [expr {$block_length + 1}]
        dict lappend current block_list [list $instance $block_chain $block_length $where]
        dict lappend current names [list $instance $where]
      }
      default {
        fail "$where: line not understood: $line"
      }
    }
  }
  if {$current ne ""} {
    lappend chains $current
  }
  if {[llength $chains] == 0} {
    fail "$path holds no chain"
  }
  return $chains
}

set chains [read_chains $chain_path]

# Note the lengths of the block's own chains
set block_lengths {}
if {$block_path ne ""} {
  foreach chain [read_chains $block_path] {
    dict set block_lengths [dict get $chain number] [dict get $chain header]
  }
}

# Collect the instance names of the netlist
# The chain file escapes brackets with a backslash, and the netlist writes
# such a name as an escaped identifier, so both lose their backslashes here.
set instances [dict create]
if {$netlist_path ne ""} {
  if {![file readable $netlist_path]} {
    fail "no netlist $netlist_path"
  }
  set handle [open $netlist_path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> name]} {
      dict set instances [string map {\\ ""} $name] 1
    }
  }
  close $handle
}

# Check each chain against its header, the block's chains and the netlist
set words [list +chains=[llength $chains]]
foreach chain $chains {
  set number [dict get $chain number]
  set flops [dict get $chain flops]
  if {$flops == 0} {
    fail "[dict get $chain where]: chain $number has no flop"
  }
  if {$flops != [dict get $chain header]} {
    fail "[dict get $chain where]: chain $number lists $flops flops, its header says [dict get $chain header]"
  }
  if {[dict exists $chain block_list]} {
    foreach block [dict get $chain block_list] {
      lassign $block instance block_chain block_length where
      if {$block_path eq ""} {
        fail "$where: $instance is a block, but no block chain file was given"
      }
      if {![dict exists $block_lengths $block_chain]} {
        fail "$where: $instance has no chain $block_chain in $block_path"
      }
      if {[dict get $block_lengths $block_chain] != $block_length} {
        fail "$where: $instance chain $block_chain is $block_length flops here and [dict get $block_lengths $block_chain] in $block_path"
      }
    }
  }

  if {$netlist_path ne ""} {
    foreach item [dict get $chain names] {
      lassign $item name where
      if {![dict exists $instances [string map {\\ ""} $name]]} {
        fail "$where: $name is no instance of $netlist_path"
      }
    }
  }

  # Add the scan_out inverter
  # Every SDFH inverts, and a block of L flops inverts L + 1 times because
  # of its own scan_out inverter. Lockup latches neither invert nor shift.
  set invert [expr {([dict get $chain inversions] + 1) % 2}]
  lappend words +length$number=$flops +invert$number=$invert +clock$number=[dict get $chain clock]
  puts [format "scan chains: chain %d on %s, %d flops (%d own, %d in %d blocks), %d lockups, scan_out %s" \
    $number [dict get $chain clock] $flops [dict get $chain own] [expr {$flops - [dict get $chain own]}] \
    [dict get $chain blocks] [dict get $chain lockups] [expr {$invert ? "inverted" : "true"}]]
}

set handle [open $args_path w]
puts $handle [join $words " "]
close $handle
