# Hub constraints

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
# The build's grade sets the core period in every mode, so that
# the layout is sized for the period that sign-off judges.
foreach grade_variable {CORE_PERIOD_PS} {
  if {![info exists ::env($grade_variable)]} {
    error "hub.sdc: $grade_variable is not set; the speed grade sets it"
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

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Outside shares of the cycle, in ps
if {$timing_mode eq "shift"} {
  set mesh_delay 4000
  set ring_delay 4000
  set test_delay 4000
} else {
  set mesh_delay 410
  set ring_delay 4000
  set test_delay 410
}

# Core clock: mesh ports
set mesh_inputs [get_ports {mesh*_req_valid mesh*_req_data[*] mesh*_inv_credit mesh*_cpl_credit}]
set_input_delay {*}$core_edge -max $mesh_delay $mesh_inputs
set_input_delay {*}$core_edge -min 0 $mesh_inputs
set mesh_outputs [get_ports {mesh*_req_credit mesh*_ack_credit mesh*_inv_valid mesh*_inv_data[*]
  mesh*_cpl_valid mesh*_cpl_data[*]}]
set_output_delay {*}$core_edge -max $mesh_delay $mesh_outputs
set_output_delay {*}$core_edge -min 0 $mesh_outputs

# Core clock: test controls and chains 0 to 2
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_edge -max $test_delay $core_test_inputs
set_input_delay {*}$core_edge -min 0 $core_test_inputs
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_edge -max $test_delay $core_test_outputs
set_output_delay {*}$core_edge -min 0 $core_test_outputs

# Ring clock: ring ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_edge -max $ring_delay $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -max $ring_delay $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Ring clock: chain 3
set_input_delay {*}$ring_edge -max $test_delay [get_ports {scan_in[3]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring_edge -max $test_delay [get_ports {scan_out[3]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[3]}]

# Asynchronous resets
# Both resets assert without a clock and are released through a reset
# synchronizer of their own domain. Bound the wire to the synchronizers by
# one period of that domain.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Drop hold on the asynchronous core reset, whose setup bound is above.
set_false_path -hold -from [get_ports core_rst_n]
# Bound the ring reset the same way, by one ring period.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop hold on the asynchronous ring reset, whose setup bound is above.
set_false_path -hold -from [get_ports ring_rst_n]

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
