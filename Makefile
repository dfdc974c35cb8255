# TLB invalidation hub

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

.DEFAULT_GOAL := help

include flow/grade.mk
include flow/flow.mk
include flow/handoff.mk
-include tools/equiv.mk
include model/model.mk
include scripts/measure.mk
include scripts/classes.mk
include tools/sim.mk
include tb/netlist.mk
include eco/eco.mk

SIGNOFF_OUT   ?= $(GRADE_BUILD)/signoff
SIGNOFF_FLAGS ?=

.PHONY: help designs bench bench-hang ci signoff

help:
	@echo "make bench        run every testbench run on the RTL"
	@echo "make bench-hang   the hung runs, each of which must stop on its watchdog"
	@echo "make model        check the protocol models (outside CI)"
	@echo "make place-bank   synthesize, floorplan and place the bank"
	@echo "make place-hub    the same for the top, with the bank's views"
	@echo "make ci           what CI runs on every landing"
	@echo "make scan-shift   shift every scan chain of the final netlists"
	@echo "make netlist-x    look for unknown outputs after reset in the final netlists"
	@echo "make signoff      rebuild both levels from the RTL to GDS and sign them off"
	@echo "                  (GRADE=1200 for the 1.2 GHz grade, in build/grade-1200)"
	@echo "make functional-eco ECO_PATCH=FILE  lay an RTL patch out on the routed bank (see doc/flow.rst)"
	@echo "make measure-hub  flat timing and the targets that sign-off does not measure"
	@echo "make handoff      write the hand-off views of both levels into build/handoff (or the grade's folder)"

# Design descriptions for sign-off
DESIGNS = designs/bank.json designs/hub.json designs/bank-1200.json designs/hub-1200.json

designs: $(DESIGNS)

$(DESIGNS): scripts/make_designs.tcl tests/cases/runs.txt $(wildcard rtl/*/*.v)
	tclsh scripts/make_designs.tcl

# Testbench on the RTL
bench:
	BENCH_BUILD=$(GRADE_BUILD)/bench BENCH_PERIOD_NS=$(CORE_PERIOD_NS) sh tb/run_bench.sh

# Hung runs on the RTL, outside the run list
bench-hang:
	BENCH_BUILD=$(GRADE_BUILD)/bench BENCH_PERIOD_NS=$(CORE_PERIOD_NS) sh tb/run_hang.sh

# Every step of CI, with one verdict line each
ci:
	bash scripts/ci.sh

# Every level from its sources to GDS, then sign-off and the project's own
# measurements of both levels
# Each step runs even after an earlier one fails, and the target fails when
# any did.
signoff: designs
	@failed=0; \
	for step in final-bank views-bank picture-bank final-hub picture-hub; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; failed=1; }; \
	done; \
	for level in bank hub; do \
	  signoff run signoff/$$level$(GRADE_SUFFIX).toml -j $(THREADS) --out $(SIGNOFF_OUT)/$$level $(SIGNOFF_FLAGS) \
	    > $(SIGNOFF_OUT)-$$level.log 2>&1; \
	  tail -1 $(SIGNOFF_OUT)-$$level.log; \
	  grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)-$$level.log || failed=1; \
	done; \
	for step in measure-hub segment-table scan-shift netlist-x; do \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step FAILED"; failed=1; }; \
	done; \
	exit $$failed
