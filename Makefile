# TLB invalidation hub

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := help

include flow/flow.mk
-include tools/equiv.mk
include model/model.mk
include scripts/measure.mk
include tools/sim.mk
include tb/netlist.mk

SIGNOFF_OUT ?= build/signoff

.PHONY: help designs bench ci

help:
	@echo "make bench        run every testbench run on the RTL"
	@echo "make model        check the protocol models (outside CI)"
	@echo "make place-bank   synthesize, floorplan and place the bank"
	@echo "make place-hub    the same for the top, with the bank's views"
	@echo "make ci           what CI runs on every landing"
	@echo "make scan-shift   shift every scan chain of the final netlists"
	@echo "make netlist-x    look for unknown outputs after reset in the final netlists"
	@echo "make signoff      rebuild every level to GDS and sign it off"
	@echo "make measure-hub  flat timing and the targets that sign-off does not measure"

# Design descriptions for sign-off
designs: designs/bank.json designs/hub.json

designs/bank.json designs/hub.json: scripts/make_designs.tcl tb/runs.txt $(wildcard rtl/*/*.v)
	tclsh scripts/make_designs.tcl

# Testbench on the RTL
bench:
	sh tb/run_bench.sh

# Every step of CI, with one verdict line each
ci:
	bash scripts/ci.sh
