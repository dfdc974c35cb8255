# Tools and their options

SYNTH_TOOL   ?= gatesyn
PNR_TOOL_EXE ?= $(shell command -v laypnr)
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck
PICTURE_TOOL ?= openroad

THREADS      ?= 8
SYNTH_EFFORT ?= medium

# Threads of synthesis and layout, fixed so that a rebuild repeats the same
# netlist and layout; THREADS sets those of the checks only
FLOW_THREADS := 8

# Run synthesis of one level
# $(1) top module, $(2) output folder, $(3) sources, $(4) black boxes, $(5) constraints
define run_synthesis
	mkdir -p $(2)
	SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_BLACKBOX="$(4)" SYNTH_SDC=$(5) \
	  SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  LIB_DIR=$(ASAP7_LIB_DIR) TECH_LEF=$(ASAP7_TECH_LEF) TMPDIR=/tmp \
	  $(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-042|ERROR" $(2)/synth.log || true
endef

# Run one script of the layout tool
# $(1) script, $(2) log
define run_layout_script
	$(PNR_TOOL_EXE) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || (tail -40 $(2); exit 1)
endef

# Check that every tool of the flow is installed
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL_EXE) $(SIM_TOOL) $(EQUIV_TOOL) $(PICTURE_TOOL); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: every tool is installed"
