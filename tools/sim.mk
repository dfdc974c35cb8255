# Netlist simulation

SIM_THREADS ?= 4

# Run one netlist simulation in four states, from unknown, without timing
# $(1) testbench top, $(2) file list, $(3) plusargs, $(4) log, $(5) time-out in seconds
# The simulator's exit code is the macro's, so the caller can judge a run
# that did not finish.
run_netlist_sim = timeout $(5) $(SIM_TOOL) sim -f $(2) --top $(1) -nospecify --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(3) > $(4) 2>&1
