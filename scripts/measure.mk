# Measurements across both levels

MEASURE_OUT     ?= build/measure
MEASURE_THREADS ?= 4
FLAT_BANK_OUT   ?= build/signoff/bank
FLAT_HUB_OUT    ?= build/signoff/hub
FLAT_CORNERS    ?= SS FF

# Limits of the specification
FLAT_INSERTION_LIMIT  ?= 595
FLAT_SKEW_LIMIT       ?= 100
SLVT_LIMIT            ?= 25
BANK_UTILIZATION_PCT  ?= 52
CHANNEL_LIMIT         ?= 12

# Band around the utilization target that the final bank may take
BANK_UTILIZATION_BAND ?= 3

# Drivers whose net has loads but no parasitics
FLAT_UNANNOTATED_LIMIT ?= 10

# Name of the run in the generated tables
FLAT_RUN ?= the layouts in $(FLAT_HUB_OUT) and $(FLAT_BANK_OUT)

ASAP7_LEF_DIR = $(ASAP7_DIR)/lef
MEASURE_LEFS  = $(ASAP7_TECH_LEF) $(foreach vt,L SL R,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

# Rule whose markers at the top lie on the register files inside the banks
MACRO_MARKER_RULE ?= M4.W.3
MACRO_MARKER_LEF   = $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: measure-hub flat-timing segment-table measure-vt measure-floorplan check-macro-markers

# Every measurement, each run to its end
measure-hub:
	@status=0; for target in flat-timing measure-vt measure-floorplan; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# Run a measurement script, show its own lines and keep its log
# $(1) script, $(2) log, $(3) prefix of its lines, $(4) its settings
define run_measurement
	@test -n "$(PNR_TOOL_EXE)" || { echo "$(3): FAIL the layout tool is not installed"; exit 1; }
	@mkdir -p $(dir $(2))
	@{ $(4) $(PNR_TOOL_EXE) -threads $(MEASURE_THREADS) -exit $(1) 2>&1; echo $$? > $(2).status; } \
	  | tee $(2) | grep --line-buffered "^$(3):"; \
	  status=$$(cat $(2).status); \
	  if [ "$$status" != 0 ] && ! grep -q "^$(3): FAIL" $(2); then \
	    echo "$(3): FAIL stopped without a verdict, see $(2)"; fi; \
	  exit $$status
endef

# Flat timing, one session a corner
flat_settings = FLAT_CORNER=$(1) FLAT_REPORTS=$(MEASURE_OUT)/flat/$(1) FLAT_LIBS="$(call corner_libs,$(1)) $(SYNTH_MACRO_LIBS)"

flat-timing:
	@status=0; for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory flat-timing-$$corner || status=1; \
	done; exit $$status

flat-timing-%:
	$(call run_measurement,scripts/flat_timing.tcl,$(MEASURE_OUT)/flat/$*/flat.log,flat_timing,$(call flat_settings,$*))

# Segment slacks and port budgets into the bus plan, from the last flat run
segment-table:
	@FLAT_OUT=$(MEASURE_OUT)/flat SEGMENT_DOC=doc/bus_plan.rst FLAT_RUN="$(FLAT_RUN)" tclsh scripts/segment_table.tcl

# SLVT share of both levels' final netlists
measure-vt:
	$(call run_measurement,scripts/measure_vt.tcl,$(MEASURE_OUT)/vt.log,measure_vt,MEASURE_LIBS="$(SLOW_LIBS) $(SYNTH_MACRO_LIBS)")

# Bank utilization and channel widths of the final layouts
measure-floorplan:
	$(call run_measurement,scripts/measure_floorplan.tcl,$(MEASURE_OUT)/floorplan.log,measure_floorplan,MEASURE_LEFS="$(MEASURE_LEFS)")

# Top's drc markers against the register file pins in each bank
check-macro-markers:
	@python3 scripts/check_macro_markers.py $(FLAT_HUB_OUT) --block-run $(FLAT_BANK_OUT) \
	  --top-def $(HUB_FINAL)/hub.def --block-def $(BANK_FINAL)/bank.def \
	  --macro-lef $(MACRO_MARKER_LEF) --rule $(MACRO_MARKER_RULE)

export FLAT_BANK_OUT FLAT_HUB_OUT FLAT_UNANNOTATED_LIMIT FLAT_INSERTION_LIMIT FLAT_SKEW_LIMIT
export SLVT_LIMIT BANK_UTILIZATION_PCT BANK_UTILIZATION_BAND CHANNEL_LIMIT
export FLAT_SDC = constraints/hub.sdc
export FLAT_PORT_BUDGETS = signoff/bank.toml
export MEASURE_BANK_DEF = $(FLAT_BANK_OUT)/layout/final.def
export MEASURE_HUB_DEF = $(FLAT_HUB_OUT)/layout/final.def
