# Hold buffer split of one level

proc progress {message} {
  puts "hold_split: $message"
}

proc stop {message} {
  puts "hold_split: FAIL $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is not given"
  }
  return $::env($name)
}

proc need_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      stop "missing input $file"
    }
  }
}

# Hold buffers are named hold<N>, and eco_hold<N> once the ECO round renames its own
proc is_hold {name} {
  regexp {^(eco_)?hold\d+$} $name
}

# Read a level's database and check that it is that level
proc read_level_db {file level} {
  need_files [list $file]
  if {[catch {read_db $file} message]} {
    stop "can't read $file: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    stop "$file holds design '[expr {$block eq "NULL" ? "" : [$block getName]}]', expected $level"
  }
  return $block
}

set level [setting SPLIT_LEVEL]
if {$level ni {bank hub}} {
  stop "SPLIT_LEVEL is '$level', expected bank or hub"
}

# Write the hold buffer names of an earlier stage's database
# The layout tool keeps one database a session, so each earlier stage is
# read in a session of its own.
if {[setting SPLIT_STEP] eq "names"} {
  set db_file [setting SPLIT_DB]
  set block [read_level_db $db_file $level]
  set names {}
  foreach inst [$block getInsts] {
    if {[is_hold [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort $names]
  if {[llength $names] == 0} {
    stop "$db_file holds no hold buffers"
  }
  set out [setting SPLIT_NAMES]
  file mkdir [file dirname $out]
  set channel [open $out w]
  puts $channel [join $names \n]
  close $channel
  progress "[llength $names] hold buffers in $db_file, names in $out"
  exit 0
}
if {$::env(SPLIT_STEP) ne "report"} {
  stop "SPLIT_STEP is '$::env(SPLIT_STEP)', expected names or report"
}

# Check the inputs
set db_file [setting SPLIT_DB]
set spef_file [setting SPLIT_SPEF]
set sdc_file [setting SPLIT_SDC]
set chain_file [setting SPLIT_CHAINS]
set tree_file [setting SPLIT_TREE_NAMES]
set route_file [setting SPLIT_ROUTE_NAMES]
set config_file [setting SPLIT_CONFIG]
set fast_libs [setting SPLIT_FAST_LIBS]
set slow_libs [setting SPLIT_SLOW_LIBS]
set report_file [setting SPLIT_REPORT]
need_files [list $db_file $spef_file $sdc_file $chain_file $tree_file $route_file $config_file \
  {*}$fast_libs {*}$slow_libs]

# Check that the SPEF and the constraints describe this level
# A SPEF of another level still annotates the nets whose names match.
set channel [open $spef_file]
set spef_design ""
for {set count 0} {$count < 20 && [gets $channel text] >= 0} {incr count} {
  regexp {^\*DESIGN\s+"?([^"]*)"?} $text -> spef_design
}
close $channel
if {[string trim $spef_design] ne $level} {
  stop "$spef_file describes design '$spef_design', expected $level"
}
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^current_design\s+(\S+)} $sdc_text -> sdc_design] && $sdc_design ne $level} {
  stop "$sdc_file is written for design '$sdc_design', expected $level"
}

# Read the flow's margins for the level
set channel [open $config_file]
set config_text [read $channel]
close $channel
proc config_value {name} {
  if {![regexp -line "^\\s*export\\s+$name\\s*=\\s*(\\S+)" $::config_text -> value]} {
    stop "$::config_file sets no $name"
  }
  return $value
}
set hold_margin [config_value HOLD_SLACK_MARGIN]
set eco_margin $hold_margin
if {[regexp -line {^\s*export\s+ECO_HOLD_SLACK_MARGIN\s*=} $config_text]} {
  set eco_margin [config_value ECO_HOLD_SLACK_MARGIN]
}

# The tree stage's extra hold: an uncertainty on clock pins, or in the top
# an early derate of the banks
set bank_derate ""
if {$level eq "hub" && [regexp -line {^\s*export\s+HUB_BANK_EARLY_DERATE\s*=} $config_text]} {
  set bank_derate [config_value HUB_BANK_EARLY_DERATE]
  set pin_uncertainty_name ""
  set pin_uncertainty ""
} else {
  set pin_uncertainty_name [expr {$level eq "hub" ? "HUB_BANK_HOLD_UNCERTAINTY" : "MACRO_HOLD_UNCERTAINTY"}]
  set pin_uncertainty [config_value $pin_uncertainty_name]
}

# Read the hold uncertainties that the constraints set
set clock_uncertainty {}
foreach {-> value clock} [regexp -all -inline -line {^set_clock_uncertainty -hold (\S+) (\w+)$} $sdc_text] {
  dict set clock_uncertainty $clock [expr {double($value)}]
}
set pin_uncertainties {}
set uncertain_pins {}
foreach line [split $sdc_text \n] {
  if {[regexp {^set_clock_uncertainty -hold (\S+) \[get_pins (.+)\]$} $line -> value pin]} {
    dict incr pin_uncertainties [expr {double($value)}]
    dict set uncertain_pins [string trim $pin "{}"] [expr {double($value)}]
  }
}
if {![dict exists $clock_uncertainty core_clk]} {
  stop "$sdc_file sets no hold uncertainty on core_clk"
}
set derates {}
foreach side {early late} {
  if {![regexp -line "^set_timing_derate -$side (\\S+)\$" $sdc_text -> value]} {
    stop "$sdc_file sets no design-wide $side derate"
  }
  dict set derates $side $value
}

# Read the earlier stages' hold buffer names
proc read_names {file} {
  set channel [open $file]
  set names {}
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  if {[dict size $names] == 0} {
    stop "no names in $file"
  }
  return $names
}
set tree_names [read_names $tree_file]
set route_names [read_names $route_file]

# Read the libraries of both corners and the final database
define_corners fast slow
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set block [read_level_db $db_file $level]
if {[catch {read_sdc $sdc_file} message]} {
  stop "can't read $sdc_file: $message"
}
if {[catch {read_spef $spef_file} message]} {
  stop "can't read $spef_file: $message"
}
set_propagated_clock [all_clocks]
progress "level $level from $db_file, [llength [$block getInsts]] instances"

# Collect the report
set report {}
proc out {{text ""}} {
  lappend ::report $text
}
proc ps {value} {
  format %.1f $value
}
proc count_of {counts key} {
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}
proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}
proc plain {name} {
  string map {\\ {}} $name
}

# Pattern of the timer that matches exactly one name
proc exact {name} {
  string map {[ \\[ ] \\] * \\* ? \\?} [plain $name]
}

out "Hold buffer split of $level"
out
out "Final database   $db_file"
out "Parasitics       $spef_file"
out "Constraints      $sdc_file"
out "Scan chains      $chain_file"
out "After the tree   $tree_file"
out "Routed           $route_file"

# a. Hold buffers by stage and master
proc stage_of {name} {
  if {[string match eco_* $name]} {
    return eco
  } elseif {[dict exists $::tree_names $name]} {
    return tree
  } elseif {[dict exists $::route_names $name]} {
    return route
  }
  return eco
}
set stage_titles {tree "after the tree" route "global route repair" eco "ECO round"}
set stages {tree route eco}

set holds {}
set placed 0
set placed_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr placed
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {[is_hold [$inst getName]]} {
    dict set holds [$inst getName] $inst
  }
}
if {[dict size $holds] == 0} {
  stop "the final database holds no hold buffers"
}
if {$placed == 0} {
  stop "the final database holds no placed standard cells"
}

set by_stage {}
set by_master {}
foreach name [dict keys $holds] {
  set stage [stage_of $name]
  dict incr by_stage $stage
  dict incr by_master "[[[dict get $holds $name] getMaster] getName] $stage"
}
set masters [lsort -unique [lmap key [dict keys $by_master] {lindex $key 0}]]

out
out "a. Hold buffers by stage"
out
out "Placed cells are the components of LEF class CORE, tie cells included:"
out "every component but fill and decap cells (CORE SPACER), taps (CORE WELLTAP)"
out "and macros (BLOCK)."
out
out [format "%-28s %8s" "Placed cells" $placed]
out [format "%-28s %8s um2" "Placed cell area" [format %.1f $placed_area]]
out [format "%-28s %8s  %5.1f%% of placed cells" "Hold buffers" [dict size $holds] \
  [expr {100.0 * [dict size $holds] / $placed}]]
foreach stage $stages {
  set count [count_of $by_stage $stage]
  out [format "  %-26s %8d  %5.1f%%" [dict get $stage_titles $stage] $count [expr {100.0 * $count / $placed}]]
}
out
out "The stage is taken from the names: a buffer of the final database whose"
out "name is in the database after the tree came from the repair there, one that"
out "is first in the routed database from the repair on the global routes, and"
out "any other from the ECO round."
out
out [format "%-24s %8s %8s %8s %8s" Master "tree" "route" "ECO" "all"]
foreach master $masters {
  set row {}
  set sum 0
  foreach stage $stages {
    set count [count_of $by_master "$master $stage"]
    lappend row $count
    incr sum $count
  }
  out [format "%-24s %8d %8d %8d %8d" $master {*}$row $sum]
}
progress "a: $placed placed cells, [dict size $holds] hold buffers ([format %.1f [expr {100.0 * [dict size $holds] / $placed}]]%):\
  [join [lmap stage $stages {format "%s %d" $stage [count_of $by_stage $stage]}] {, }]"

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# Clock branch of a register: its leaf driver, the nearest clock gate above
# it or an empty gate, and the root port
set branches {}
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return [list "" "" unclocked]
  }
  set key [$net getName]
  if {[dict exists $::branches $key]} {
    return [dict get $::branches $key]
  }
  set leaf ""
  set gate ""
  set root ""
  while {$root eq ""} {
    if {[llength [$net getBTerms]] > 0} {
      set root [[lindex [$net getBTerms] 0] getName]
      if {$leaf eq ""} {
        set leaf $root
      }
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set root undriven
      break
    }
    set driver_inst [$driver getInst]
    if {$leaf eq ""} {
      set leaf [$driver_inst getName]
    }
    set master [[$driver_inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver_inst getName]
      }
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      set root "logic [$driver_inst getName]"
    }
    if {$net eq "NULL"} {
      set root undriven
    }
  }
  dict set ::branches $key [list $leaf $gate $root]
  return [list $leaf $gate $root]
}

# Source of a scan input, back through hold buffers
# Returns the kind of driver, its name and the hold buffers on the way.
proc scan_source {iterm} {
  set net [$iterm getNet]
  set buffers 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName] $buffers]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[is_hold $name]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      return [list partition $name/[[$driver getMTerm] getName] $buffers]
    }
    if {[regexp {^(DLL|DHL)} $master]} {
      return [list latch $name $buffers]
    }
    if {[regexp {^(SDF|DFF)} $master]} {
      return [list flop $name $buffers]
    }
    if {[string match BUF* $master]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL" && [llength [$input getBTerms]] > 0} {
        return [list port [[lindex [$input getBTerms] 0] getName] $buffers]
      }
    }
    return [list other "$name ($master)" $buffers]
  }
  return [list other undriven $buffers]
}

# Kind of a scan hop between two flops by their clock branches
proc branch_kind {launch capture} {
  lassign [clock_branch $launch] launch_leaf launch_gate
  lassign [clock_branch $capture] capture_leaf capture_gate
  if {$launch_leaf eq $capture_leaf || ($launch_gate ne "" && $launch_gate eq $capture_gate)} {
    return scan_same
  } elseif {$launch_gate eq "" && $capture_gate eq ""} {
    return scan_leaves
  } elseif {$launch_gate eq "" || $capture_gate eq ""} {
    return scan_gated
  }
  return scan_gates
}

# Kind of a hold buffer's endpoint
proc endpoint_kind {endpoint} {
  lassign $endpoint type name pin
  if {$type eq "port"} {
    return port
  }
  set inst [$::block findInst $name]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {$::level eq "hub" ? "bank_pin" : "macro_pin"}]
  }
  if {$pin eq "SI" && [is_register $inst]} {
    lassign [scan_source [$inst findITerm SI]] source driver
    switch $source {
      flop { return [branch_kind [$::block findInst $driver] $inst] }
      latch { return scan_latch }
      partition { return scan_partition }
      port { return scan_port }
    }
    return scan_other
  }
  if {$::level eq "hub" && [regexp {^g_station\[\d+\]\.u_station\.(response|request)_out_} [plain $name] -> side]} {
    return station_$side
  }
  if {[is_register $inst]} {
    return data
  }
  return other
}

set kind_titles {
  scan_same       "scan input, same leaf driver or gate"
  scan_gated      "scan input across branches, gated and ungated"
  scan_gates      "scan input across branches, two gates"
  scan_leaves     "scan input across branches, two ungated leaves"
  scan_latch      "scan input from a lockup latch"
  scan_partition  "scan input from a partition pin"
  scan_port       "scan input from a port"
  scan_other      "scan input from another driver"
  station_response "response station register"
  station_request "request station register"
  data            "register D or other data pin"
  bank_pin        "bank input pin"
  macro_pin       "register file input pin"
  port            "output port"
  other           "other pin"
  several         "several kinds"
}

# Endpoints of a hold buffer, forward through other hold buffers
set reached {}
proc buffer_endpoints {name} {
  if {[dict exists $::reached $name]} {
    return [dict get $::reached $name]
  }
  set inst [dict get $::holds $name]
  set endpoints {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set load_name [[$load getInst] getName]
      if {[dict exists $::holds $load_name]} {
        lappend endpoints {*}[buffer_endpoints $load_name]
      } else {
        lappend endpoints [list pin $load_name [[$load getMTerm] getName]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend endpoints [list port [$bterm getName] ""]
    }
  }
  set endpoints [lsort -unique $endpoints]
  dict set ::reached $name $endpoints
  return $endpoints
}

# b. Hold buffers by kind of endpoint
set endpoint_kinds {}
set buffer_kinds {}
set endpoint_stages {}
set others {}
foreach name [dict keys $holds] {
  set endpoints [buffer_endpoints $name]
  if {[llength $endpoints] == 0} {
    stop "hold buffer $name drives nothing"
  }
  set kinds {}
  foreach endpoint $endpoints {
    if {![dict exists $endpoint_kinds $endpoint]} {
      dict set endpoint_kinds $endpoint [endpoint_kind $endpoint]
    }
    set kind [dict get $endpoint_kinds $endpoint]
    dict set kinds $kind 1
    dict set endpoint_stages $endpoint [stage_of $name] 1
    if {$kind eq "other"} {
      lassign $endpoint type endpoint_name pin
      dict incr others "[[[$block findInst $endpoint_name] getMaster] getName] $pin"
    }
  }
  if {[dict size $kinds] == 1} {
    dict set buffer_kinds $name [lindex [dict keys $kinds] 0]
  } else {
    dict set buffer_kinds $name several
  }
}

set buffer_count {}
dict for {name kind} $buffer_kinds {
  dict incr buffer_count $kind
  dict incr buffer_count "$kind [stage_of $name]"
}
set endpoint_count {}
dict for {endpoint kind} $endpoint_kinds {
  dict incr endpoint_count $kind
  foreach stage [dict keys [dict get $endpoint_stages $endpoint]] {
    dict incr endpoint_count "$kind $stage"
  }
}

out
out "b. Hold buffers by kind of endpoint"
out
out "Each buffer is followed forward through other hold buffers to the pins that"
out "it ends at. A buffer whose pins are all of one kind counts under that kind,"
out "and one whose pins are of several kinds counts apart. A scan input's launch"
out "is found back through hold buffers from the pin. Two flops share a branch"
out "when one instance drives both clock pins or the same clock gate is the"
out "nearest above both. An endpoint counts under each stage whose buffers reach"
out "it, so the stage columns of endpoints can add up to more than the total."
out
out [format "%-48s %7s %7s %7s %7s | %7s %7s %7s %7s" Kind Buffers tree route ECO Ends tree route ECO]
# Show every kind of the level, and another kind only where it occurs
if {$level eq "hub"} {
  set level_kinds {station_response station_request bank_pin}
} else {
  set level_kinds {macro_pin port}
}
foreach kind [dict keys $kind_titles] {
  if {[count_of $buffer_count $kind] == 0 && [count_of $endpoint_count $kind] == 0 &&
      ![string match scan_* $kind] && $kind ni [concat data $level_kinds]} {
    continue
  }
  out [format "%-48s %7d %7d %7d %7d | %7s %7s %7s %7s" [dict get $kind_titles $kind] \
    [count_of $buffer_count $kind] {*}[lmap stage $stages {count_of $buffer_count "$kind $stage"}] \
    [expr {$kind eq "several" ? "" : [count_of $endpoint_count $kind]}] \
    {*}[lmap stage $stages {expr {$kind eq "several" ? "" : [count_of $endpoint_count "$kind $stage"]}}]]
}
out [format "%-48s %7d %7s %7s %7s | %7d" "all" [dict size $buffer_kinds] "" "" "" [dict size $endpoint_kinds]]
if {[dict size $others] > 0} {
  out
  out "Other pins, by master and pin:"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $others] {
    out [format "  %-40s %6d" $key $count]
  }
}

# Follow the other pins on through buffers and inverters
# Most of them are inputs of the repair's own buffers and inverters, which
# fan out to the registers and register files behind them.
proc pins_beyond {inst {depth 0}} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set next [$load getInst]
      if {$depth < 8 && [regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
        lappend pins {*}[pins_beyond $next [expr {$depth + 1}]]
      } else {
        lappend pins [list pin [$next getName] [[$load getMTerm] getName]]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      lappend pins [list port [$bterm getName] ""]
    }
  }
  return $pins
}
set beyond {}
dict for {endpoint kind} $endpoint_kinds {
  lassign $endpoint type name pin
  if {$kind eq "other" && [regexp {^(BUF|INV)} [[[$block findInst $name] getMaster] getName]]} {
    foreach item [pins_beyond [$block findInst $name]] {
      dict set beyond $item 1
    }
  }
}
if {[dict size $beyond] > 0} {
  set beyond_kinds {}
  foreach item [dict keys $beyond] {
    dict incr beyond_kinds [dict get $kind_titles [endpoint_kind $item]]
  }
  out
  out "Pins behind the other pins that are buffer and inverter inputs, by kind:"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $beyond_kinds] {
    out [format "  %-48s %6d" $key $count]
  }
}

# Scan sources other than flops, latches, partitions and ports
set other_sources {}
dict for {endpoint kind} $endpoint_kinds {
  if {$kind eq "scan_other"} {
    lassign $endpoint type name pin
    set driver [lindex [scan_source [[$block findInst $name] findITerm SI]] 1]
    set key $driver
    if {[regexp {^(\S+) \((\S+)\)$} $driver -> driver_name master]} {
      set key $master
      set inst [$block findInst $driver_name]
      while {[string match BUF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        set source [expr {$net eq "NULL" ? "NULL" : [net_driver $net]}]
        if {$source eq "NULL"} {
          break
        }
        set inst [$source getInst]
      }
      if {$inst ne [$block findInst $driver_name]} {
        append key ", behind it [[$inst getMaster] getName]"
      }
    }
    dict incr other_sources $key
  }
}
if {[dict size $other_sources] > 0} {
  out
  out "Drivers of the scan inputs from another driver, by master:"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $other_sources] {
    out [format "  %-60s %6d" $key $count]
  }
}

# Scan inputs of the station registers
if {$level eq "hub"} {
  set station_scan {}
  set station_scan_ends {}
  dict for {endpoint kind} $endpoint_kinds {
    lassign $endpoint type name pin
    if {[string match scan_* $kind] && [regexp {^g_station\[\d+\]\.u_station\.(response|request)_out_} [plain $name] -> side]} {
      dict incr station_scan "$side ends"
      dict set station_scan_ends $endpoint $side
    }
  }
  dict for {name kind} $buffer_kinds {
    if {[string match scan_* $kind]} {
      set endpoint [lindex [dict get $reached $name] 0]
      if {[dict exists $station_scan_ends $endpoint]} {
        dict incr station_scan "[dict get $station_scan_ends $endpoint] buffers"
      }
    }
  }
  out
  out "Scan inputs of station registers among the scan input kinds above:"
  foreach side {response request} {
    out [format "  %-10s %6d endpoints, %6d buffers" $side [count_of $station_scan "$side ends"] \
      [count_of $station_scan "$side buffers"]]
  }
}

set several_pairs {}
dict for {name kind} $buffer_kinds {
  if {$kind eq "several"} {
    set kinds [lsort -unique [lmap endpoint [dict get $reached $name] {dict get $kind_titles [dict get $endpoint_kinds $endpoint]}]]
    dict incr several_pairs [join $kinds " + "]
  }
}
if {[dict size $several_pairs] > 0} {
  out
  out "Buffers of several kinds, by the kinds that they reach:"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $several_pairs] {
    out [format "  %-96s %6d" $key $count]
  }
}
set scan_buffers 0
foreach kind {scan_same scan_gated scan_gates scan_leaves scan_latch scan_partition scan_port scan_other} {
  incr scan_buffers [count_of $buffer_count $kind]
}
progress "b: [dict size $endpoint_kinds] endpoints, $scan_buffers of [dict size $holds] buffers end at scan inputs\
  ([count_of $buffer_count scan_same] same branch, [count_of $buffer_count scan_gated] gated and ungated,\
  [count_of $buffer_count scan_gates] two gates, [count_of $buffer_count scan_leaves] two leaves)"

# Scan hops between flops, with the hold buffers on each
set hops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
    continue
  }
  lassign [scan_source $scan_input] source driver buffers
  if {$source eq "flop"} {
    lappend hops [list [$inst getName] $driver $buffers]
  }
}
if {[llength $hops] == 0} {
  stop "no scan hops between flops"
}

# Clock pins of the timer by plain name
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}

# Clock arrival at a register, midway between early and late, in ps
# The midpoint stands for the nominal arrival, since the early and late
# derates are symmetric.
set arrivals {}
proc clock_arrival {name scene} {
  set key "$name $scene"
  if {[dict exists $::arrivals $key]} {
    return [dict get $::arrivals $key]
  }
  set pin_name [plain $name]/CLK
  if {![dict exists $::clock_pins $pin_name]} {
    stop "the timer has no clock pin $pin_name"
  }
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [dict get $::clock_pins $pin_name]}
  if {![regexp {\((\w+) \^\) r (\S+):(\S+)} $text -> clock early late] ||
      ![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no rising clock arrival at $pin_name at $scene"
  }
  set value [expr {($early + $late) / 2.0}]
  dict set ::arrivals $key $value
  return $value
}

# c. Clock arrival difference of the scan hops
proc histogram {scene} {
  set counts {}
  set low ""
  set high ""
  foreach hop $::hops {
    lassign $hop capture launch buffers
    set difference [expr {[clock_arrival $capture $scene] - [clock_arrival $launch $scene]}]
    set bin [expr {int(floor($difference / 10.0)) * 10}]
    set side [expr {$buffers > 0 ? "with" : "without"}]
    dict incr counts "$bin $side"
    dict incr counts "$bin buffers" $buffers
    dict lappend counts "$side values" $difference
    set low [expr {$low eq "" ? $bin : min($low, $bin)}]
    set high [expr {$high eq "" ? $bin : max($high, $bin)}]
  }
  out
  out "At [expr {$scene eq "fast" ? "FF" : "SS"}]:"
  out [format "%-16s %12s %10s %12s" "Difference, ps" "Buffered" "Buffers" "Unbuffered"]
  for {set bin $low} {$bin <= $high} {incr bin 10} {
    out [format "%-16s %12d %10d %12d" "\[$bin, [expr {$bin + 10}])" [count_of $counts "$bin with"] \
      [count_of $counts "$bin buffers"] [count_of $counts "$bin without"]]
  }
  foreach side {with without} {
    set values [expr {[dict exists $counts "$side values"] ? [dict get $counts "$side values"] : {}}]
    if {[llength $values] > 0} {
      out [format "%-10s hops %6d, mean %6.1f ps, from %6.1f to %6.1f ps" \
        [expr {$side eq "with" ? "Buffered" : "Unbuffered"}] [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $counts
}

set buffered_hops [llength [lsearch -all -inline -not -index 2 $hops 0]]
out
out "c. Clock arrival difference of the scan hops"
out
out "Capture flop's clock arrival minus the launch flop's, each midway between"
out "its early and late arrival, with the final parasitics and propagated clocks."
out "Hops between two flops only: [llength $hops], of which $buffered_hops have hold buffers."
set fast_counts [histogram fast]
set slow_counts [histogram slow]
progress "c: [llength $hops] scan hops between flops, $buffered_hops with hold buffers"

# Breakdown of the hold checks at a group of endpoints at FF
# Each check is read from the timer's JSON report. The clock uncertainty is
# what is left of the required time after the capture clock, CRPR and the
# library's hold time.
proc read_checks {pins} {
  set checks {}
  for {set first 0} {$first < [llength $pins]} {incr first 500} {
    set batch [lrange $pins $first [expr {$first + 499}]]
    with_output_to_variable text {
      report_checks -path_delay min -scenes fast -to $batch -endpoint_path_count 1 \
        -group_path_count [expr {2 * [llength $batch]}] -format json
    }
    foreach chunk [lrange [split [string map [list "\"type\": \"check\"" \x01] $text] \x01] 1 end] {
      set values {}
      foreach field {data_arrival_time crpr margin required_time slack} {
        if {![regexp "\"$field\": (\\S+?)," $chunk -> value] && ![regexp "\"$field\": (\\S+)" $chunk -> value]} {
          stop "no $field in a JSON check"
        }
        dict set values $field [expr {$value * 1e12}]
      }
      if {![regexp {"endpoint": "([^"]+)"} $chunk -> endpoint]} {
        stop "no endpoint in a JSON check"
      }
      # Pin names hold brackets, so each path ends at the key after it
      foreach {path next field} {source_clock_path source_path launch target_clock_path data_arrival_time capture} {
        set start [string first "\"$path\": \[" $chunk]
        set end [string first "\"$next\":" $chunk $start]
        if {$start < 0 || $end < 0} {
          stop "no $path in the JSON check of $endpoint"
        }
        set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $chunk $start $end]]
        if {[llength $arrivals] < 2} {
          stop "no arrivals on the $path of $endpoint"
        }
        dict set values $field [expr {[lindex $arrivals end] * 1e12}]
      }
      dict set values uncertainty [expr {[dict get $values required_time] - [dict get $values capture] -
        [dict get $values crpr] + [dict get $values margin]}]
      dict set checks $endpoint $values
    }
  }
  if {[dict size $checks] != [llength $pins]} {
    stop "the timer reported [dict size $checks] hold checks for [llength $pins] endpoints"
  }
  return $checks
}

# Hold slack of each endpoint at FF from the timer's end report
proc read_slacks {pins} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes fast -to $pins -endpoint_path_count 1 \
      -group_path_count [expr {2 * [llength $pins]}] -format end -digits 3
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(\S+) \((MET|VIOLATED)\)} $line -> endpoint slack]} {
      dict set slacks $endpoint $slack
    }
  }
  if {[dict size $slacks] != [llength $pins]} {
    stop "the end report gave [dict size $slacks] slacks for [llength $pins] endpoints"
  }
  return $slacks
}

# d. Hold requirement of the buffered endpoints
# The derate's share is the slack that the endpoint gains with every
# design-wide derate at 1.0, CRPR still on.
set groups {}
dict for {endpoint kind} $endpoint_kinds {
  lassign $endpoint type name pin
  if {$type ne "pin"} {
    continue
  }
  if {$kind in {scan_same scan_gated scan_gates scan_leaves}} {
    dict lappend groups scan [exact $name]/$pin
  } elseif {$kind eq "station_response"} {
    dict lappend groups station [exact $name]/$pin
  } elseif {$kind eq "macro_pin"} {
    dict lappend groups macro [exact $name]/$pin
  }
}
if {![dict exists $groups scan]} {
  stop "no buffered scan inputs between flops"
}
foreach hop $hops {
  lassign $hop capture launch buffers
  if {$buffers == 0} {
    dict lappend groups unbuffered [exact $capture]/SI
  }
}
set group_titles {
  scan       "Buffered scan inputs between flops"
  unbuffered "Unbuffered scan inputs between flops, for comparison"
  station    "Buffered response station pins"
  macro      "Buffered register file pins"
}
set group_pins {}
foreach group [dict keys $group_titles] {
  if {![dict exists $groups $group]} {
    continue
  }
  set names [dict get $groups $group]
  set pins [get_pins $names]
  if {[llength $pins] != [llength $names]} {
    stop "the timer found [llength $pins] of [llength $names] $group endpoints"
  }
  dict set group_pins $group $pins
}

set checks {}
dict for {group pins} $group_pins {
  dict set checks $group [read_checks $pins]
}
progress "d: read [tcl::mathop::+ {*}[lmap {group pins} $group_pins {llength $pins}]] hold checks at FF"

set crpr_enabled $::sta_crpr_enabled
set crpr_mode $::sta_crpr_mode
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set plain_slacks {}
dict for {group pins} $group_pins {
  dict set plain_slacks $group [read_slacks $pins]
}

set all_checks 0
set credited 0
dict for {group group_checks} $checks {
  dict for {endpoint values} $group_checks {
    incr all_checks
    if {[dict get $values crpr] < 0} {
      incr credited
    }
  }
}

out
out "d. Hold requirement of the buffered endpoints at FF"
out
out "CRPR is [expr {$crpr_enabled ? "on" : "off"}] in the timer: sta_crpr_enabled is $crpr_enabled (mode $crpr_mode), and"
out "$credited of the $all_checks checks below carry a clock reconvergence credit in the"
out "timer's report. The constraints derate cells and wires by [dict get $derates early] early"
out "and [dict get $derates late] late. The derate's share is the hold slack that an endpoint"
out "gains when these derates are set to 1.0, CRPR still on."
out
out "Hold uncertainty in the constraints: [join [lmap {clock value} $clock_uncertainty {format "%s %s ps" $clock [ps $value]}] {, }]"
if {[dict size $pin_uncertainties] > 0} {
  out "On clock pins: [join [lmap {value count} $pin_uncertainties {format "%d pins at %s ps" $count [ps $value]}] {, }]"
} else {
  out "On clock pins: none"
}
out "The flow's hold margin: $hold_margin ps after the tree (HOLD_SLACK_MARGIN) and"
out "$eco_margin ps in the ECO round, which the repairs keep on top of the constraints."
if {$bank_derate ne ""} {
  out "HUB_BANK_EARLY_DERATE in the flow: the banks' early cell delays are derated"
  out "by $bank_derate for the repair after the tree only, and the final constraints"
  out "carry the constraints' own derate."
} else {
  out "$pin_uncertainty_name in the flow: $pin_uncertainty ps, set on clock pins before the"
  if {[dict exists $pin_uncertainties [expr {double($pin_uncertainty)}]]} {
    out "repair after the tree. The final constraints still carry it, so the later"
    out "repairs and this timing count it too."
  } else {
    out "repair after the tree. The final constraints do not carry it."
  }
}

set summary_fields {
  slack         "Hold slack, derated"
  plain         "Hold slack, derates at 1.0"
  derate        "Derate's share"
  uncertainty   "Clock uncertainty"
  hold          "Library hold time"
  skew          "Capture minus launch clock, derated"
  crpr          "CRPR credit"
  net_skew      "Clock difference after CRPR"
  data          "Data path from the launch clock pin"
}
dict for {group group_checks} $checks {
  set fields {}
  dict for {endpoint values} $group_checks {
    set plain_slack [dict get $plain_slacks $group $endpoint]
    dict lappend fields slack [dict get $values slack]
    dict lappend fields plain $plain_slack
    dict lappend fields derate [expr {$plain_slack - [dict get $values slack]}]
    dict lappend fields uncertainty [dict get $values uncertainty]
    dict lappend fields hold [expr {-[dict get $values margin]}]
    dict lappend fields skew [expr {[dict get $values capture] - [dict get $values launch]}]
    dict lappend fields crpr [expr {-[dict get $values crpr]}]
    dict lappend fields net_skew [expr {[dict get $values capture] - [dict get $values launch] + [dict get $values crpr]}]
    dict lappend fields data [expr {[dict get $values data_arrival_time] - [dict get $values launch]}]
  }
  set own 0
  dict for {endpoint values} $group_checks {
    if {[regexp {^(.*)/[^/]+$} $endpoint -> owner] && [dict exists $uncertain_pins $owner/CLK]} {
      incr own
    }
  }
  out
  out "[dict get $group_titles $group] ([dict size $group_checks] endpoints), ps:"
  if {$own > 0} {
    out "  $own of them at registers whose clock pin carries its own hold uncertainty."
  }
  if {$group eq "station"} {
    out "  The launch is a bank's clock pin, so the bank's own tree lies in the data path."
  }
  out [format "  %-40s %8s %8s %8s" "" Mean Min Max]
  dict for {field title} $summary_fields {
    set values [dict get $fields $field]
    out [format "  %-40s %8.1f %8.1f %8.1f" $title [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  set derates [dict get $fields derate]
  progress [format "d: %s, derate's share mean %.1f ps, max %.1f ps" [string tolower [dict get $group_titles $group] 0 0] \
    [mean $derates] [tcl::mathfunc::max {*}$derates]]
}

# e. One chain through one gated group
# Entries of each chain in shift order: {kind name}
set channel [open $chain_file]
set chains {}
set chain ""
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^chain (\d+)} $line -> chain]} {
    dict set chains $chain {}
  } elseif {$chain eq ""} {
    stop "$chain_file has a line before its first chain: $line"
  } elseif {[regexp {^(lockup|block) (\S+)} $line -> kind name]} {
    dict lappend chains $chain [list $kind $name]
  } else {
    dict lappend chains $chain [list flop $line]
  }
}
close $channel
if {[dict size $chains] == 0} {
  stop "no chains in $chain_file"
}

# Count each gate's flops on each chain
set gate_counts {}
dict for {chain entries} $chains {
  foreach entry $entries {
    lassign $entry kind name
    if {$kind ne "flop"} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stop "chain $chain names $name, which is not in the database"
    }
    set gate [lindex [clock_branch $inst] 1]
    if {$gate ne ""} {
      dict incr gate_counts [list $chain $gate]
    }
  }
}
if {[dict size $gate_counts] == 0} {
  stop "no gated flops on the chains"
}
set ranked [lsort -stride 2 -index 1 -integer -decreasing $gate_counts]
lassign [lindex $ranked 0] chosen_chain chosen_gate

# Runs of a gate's flops along a chain
proc gate_runs {entries gate} {
  set runs 0
  set inside 0
  foreach entry $entries {
    lassign $entry kind name
    set member [expr {$kind eq "flop" && [lindex [clock_branch [$::block findInst $name]] 1] eq $gate}]
    if {$member && !$inside} {
      incr runs
    }
    set inside $member
  }
  return $runs
}

out
out "e. One chain through one gated group"
out
out "Gates with the most flops on one chain:"
out [format "  %-5s %-56s %6s %6s" Chain Gate Flops Runs]
foreach {key count} [lrange $ranked 0 9] {
  lassign $key chain gate
  out [format "  %-5s %-56s %6d %6d" $chain [plain $gate] $count [gate_runs [dict get $chains $chain] $gate]]
}

set entries [dict get $chains $chosen_chain]
set members {}
for {set index 0} {$index < [llength $entries]} {incr index} {
  lassign [lindex $entries $index] kind name
  if {$kind eq "flop" && [lindex [clock_branch [$block findInst $name]] 1] eq $chosen_gate} {
    lappend members $index
  }
}
set first [expr {max(0, [lindex $members 0] - 3)}]
set last [expr {min([llength $entries] - 1, [lindex $members end] + 3)}]
set runs [gate_runs $entries $chosen_gate]
set leaves [expr {[lindex $members end] == [llength $entries] - 1 ? $runs - 1 : $runs}]
out
out "Chain $chosen_chain through [plain $chosen_gate]: [llength $members] flops from position\
  [expr {[lindex $members 0] + 1}] to [expr {[lindex $members end] + 1}] of [llength $entries]."
out "The chain enters the group $runs times and leaves it $leaves times."
out "Runs of more than six flops outside the group are cut short."
out
out [format "%6s  %-60s %-44s %-52s %s" Place Flop "Leaf driver" Gate "Hold buffers into it"]

# Mark the entries to print, cutting long runs outside the group
set shown {}
set outside {}
proc flush_outside {} {
  if {[llength $::outside] > 6} {
    lappend ::shown {*}[lrange $::outside 0 1] [list cut [expr {[llength $::outside] - 4}]] {*}[lrange $::outside end-1 end]
  } else {
    lappend ::shown {*}$::outside
  }
  set ::outside {}
}
set member_set {}
foreach index $members {
  dict set member_set $index 1
}
for {set index $first} {$index <= $last} {incr index} {
  if {[dict exists $member_set $index]} {
    flush_outside
    lappend shown [list entry $index]
  } else {
    lappend outside [list entry $index]
  }
}
flush_outside

set buffered_members 0
foreach item $shown {
  if {[lindex $item 0] eq "cut"} {
    out [format "%6s  ... %d flops outside the group" "" [lindex $item 1]]
    continue
  }
  set index [lindex $item 1]
  lassign [lindex $entries $index] kind name
  if {$kind ne "flop"} {
    out [format "%6d  %-60s" [expr {$index + 1}] "$kind [plain $name]"]
    continue
  }
  set inst [$block findInst $name]
  lassign [clock_branch $inst] leaf gate
  set buffers [lindex [scan_source [$inst findITerm SI]] 2]
  out [format "%6d  %-60s %-44s %-52s %s" [expr {$index + 1}] [plain $name] [plain $leaf] \
    [expr {$gate eq "" ? "ungated" : [plain $gate]}] [expr {$buffers > 0 ? "yes ($buffers)" : "no"}]]
}
foreach index $members {
  set inst [$block findInst [lindex $entries $index 1]]
  if {[lindex [scan_source [$inst findITerm SI]] 2] > 0} {
    incr buffered_members
  }
}
out
out "$buffered_members of the group's [llength $members] flops on this chain have hold buffers before their scan input."
progress "e: chain $chosen_chain through [plain $chosen_gate], [llength $members] flops in $runs runs,\
  $buffered_members with hold buffers"

# Write the report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
progress "report written to $report_file"
