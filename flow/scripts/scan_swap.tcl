# Scan flop swap

# Replace each DFFHQN with the SDFH of the same drive and threshold
# The scan enable goes to the port. The scan input takes the flop's own data
# until the chains are stitched, so the function is the same in any mode.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "scan swap: no scan_en net"
}

# Leave the synchronizers' first stages off the chains
set skip_patterns $::env(SCAN_SKIP)

set swapped 0
set skipped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} $master_name -> drive flavor]} {
    continue
  }
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr skipped
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "scan swap: no scan twin for $master_name"
  }

  # Note the old connections
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  # Build the scan flop in its place
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops, $skipped synchronizer stages left"
