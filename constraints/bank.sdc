# Bank partition constraints

# Select the mode
# The flow reads this file without a mode and leaves the test ports free,
# so that placement and repair see both the functional and the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set timing_mode $::SIGNOFF_MODE
} else {
  set timing_mode flow
}

# Read the speed grade
# The build's grade sets the core period and bus budget in every mode, so that
# the layout is sized for the period that sign-off judges.
foreach grade_variable {CORE_PERIOD_PS BANK_BUS_PS} {
  if {![info exists ::env($grade_variable)]} {
    error "bank.sdc: $grade_variable is not set; the speed grade sets it"
  }
}

# Clocks
if {$timing_mode eq "shift"} {
  set core_period 10000
  set ring_period 10000
} else {
  set core_period $::env(CORE_PERIOD_PS)
  set ring_period 8000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test controls in the sign-off modes
if {$timing_mode eq "func"} {
  # Disable scan in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # Leave the clock gates under their functional enables.
  set_case_analysis 0 [get_ports test_mode]
}
if {$timing_mode eq "shift"} {
  # Put every flop in its chain for scan shift.
  set_case_analysis 1 [get_ports scan_en]
  # Hold every clock gate open for scan shift.
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load the ports
set_load 5 [all_outputs]
# Leave the driver out of a partition's own timing views, which the level
# above reads with drivers of its own.
if {![info exists ::env(LEVEL_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Derate cells and wires
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the register files by 10% because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Outside shares of the cycle, in ps
if {$timing_mode eq "shift"} {
  set bus_in 4000
  set bus_out 4000
  set reset_in 4000
  set strap_in 4000
  set ring_in 4000
  set ring_out 4000
  set test_in 4000
  set test_out 4000
} else {
  set bus_in $::env(BANK_BUS_PS)
  set bus_out $::env(BANK_BUS_PS)
  set reset_in $::env(BANK_BUS_PS)
  set strap_in 200
  set ring_in 4000
  # The last bank drives the top's ring output port, whose own budget is
  # 4 ns, across the top without a register. The outside gets that budget
  # and 1.5 ns of the top's wire, which leaves 2.5 ns inside every copy.
  set ring_out 5500
  set test_in 410
  set test_out 410
}

# Core clock: request bus
set core_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_edge -max $bus_in $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs

# Core clock: response bus
set core_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core_edge -max $bus_out $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Core clock: synchronous reset from the request station
set_input_delay {*}$core_edge -max $reset_in [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]

# Core clock: test controls and chain 0
set core_test_inputs [get_ports {scan_en test_mode scan_in[0]}]
set_input_delay {*}$core_edge -max $test_in $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs
set_output_delay {*}$core_edge -max $test_out [get_ports {scan_out[0]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0]}]

# Ring clock: ring ports and reset
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay {*}$ring_edge -max $ring_in $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max $ring_out $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Ring clock: node strap
# The strap is tied off beside the partition and read at the ring output, so
# it is timed on the ring clock with a short delay. Its core readers are held
# by the crossing bound below.
set_input_delay {*}$ring_edge -max $strap_in [get_ports {bank_id[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {bank_id[*]}]

# Ring clock: chain 1
set_input_delay {*}$ring_edge -max $test_in [get_ports {scan_in[1]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$ring_edge -max $test_out [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[1]}]

# Clock crossings
# The ring and core clocks are asynchronous and every crossing ends in a
# synchronizer. Bound each crossing by one core period of wire and logic.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound the crossings into the ring domain the same way.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold between the asynchronous clocks, whose setup bound is above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold between the asynchronous clocks, whose setup bound is above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
