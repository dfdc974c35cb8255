#!/usr/bin/env tclsh
# Design descriptions for sign-off

package require json::write

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

# Collect the sources
set common [lsort [glob rtl/common/*.v]]
set bank_rtl [lsort [glob rtl/bank/*.v]]
set hub_rtl [lsort [glob rtl/hub/*.v]]
set bench_files [list tb/hub_ref.sv tb/hub_mesh.sv tb/hub_tb.sv]
set includes [list rtl/common rtl/bank rtl/hub]

# Read the bench runs, one plusargs entry a line
set runs {}
set run_list tests/cases/runs.txt
set handle [open $run_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend runs $line
  }
}
close $handle
if {[llength $runs] == 0} {
  puts stderr "make_designs: no runs in $run_list"
  exit 1
}

proc strings {items} {
  json::write array {*}[lmap item $items {json::write string $item}]
}

proc clock {port period} {
  json::write object port [json::write string $port] period_ns $period target_ns $period
}

proc reset {port sync} {
  json::write object port [json::write string $port] active [json::write string low] sync $sync
}

# Write one level's description at one grade's core period
proc level {name period top files bench_files bench_instance sdc macros} {
  global includes runs
  set plusargs [lmap run $runs {string cat $run " +period_ns=" $period}]
  set bench [list top [json::write string hub_tb] files [strings $bench_files] inc [strings $includes] \
    plusargs [strings $plusargs] seconds 40]
  if {$bench_instance ne ""} {
    lappend bench instance [json::write string $bench_instance]
  }
  if {[string match hub* $name]} {
    set reset_sync false
  } else {
    set reset_sync true
  }
  set text [json::write object \
    top [json::write string $top] \
    files [strings $files] \
    inc [strings $includes] \
    clocks [json::write array [clock core_clk $period] [clock ring_clk 8.0]] \
    reset [reset core_rst_n $reset_sync] \
    more_resets [json::write array [reset ring_rst_n $reset_sync]] \
    bench [json::write object {*}$bench] \
    spec [json::write string doc/specification.rst] \
    model [json::write string tb/hub_ref.sv] \
    macros [strings $macros] \
    platform [json::write string asap7] \
    flow [json::write object config [json::write string flow/$top/config.mk] sdc [strings $sdc]] \
    goal [json::write object figure null claimed null] \
    lineage [json::write object kind [json::write string own] documents [json::write array]]]
  set handle [open designs/$name.json w]
  puts $handle $text
  close $handle
  puts "make_designs: wrote designs/$name.json"
}

# Write both levels of each speed grade
foreach {suffix period} {"" 0.909 -1200 0.833} {
  level bank$suffix $period bank [concat $common $bank_rtl] \
    [concat $hub_rtl $bench_files] dut.u_bank0 constraints/bank.sdc fakeregfile_128x64
  level hub$suffix $period hub [concat $common $bank_rtl $hub_rtl] \
    $bench_files "" constraints/hub.sdc {fakeregfile_128x64 bank}
}
