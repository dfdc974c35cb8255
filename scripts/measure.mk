# Measurements across both levels

MEASURE_OUT     ?= $(GRADE_BUILD)/measure
MEASURE_THREADS ?= 4
FLAT_BANK_OUT   ?= $(GRADE_BUILD)/signoff/bank
FLAT_HUB_OUT    ?= $(GRADE_BUILD)/signoff/hub
FLAT_CORNERS    ?= SS FF

# Limits of the specification
FLAT_INSERTION_LIMIT  ?= 595
FLAT_SKEW_LIMIT       ?= 100
SLVT_LIMIT            ?= 25
BANK_UTILIZATION_PCT  ?= 52
CHANNEL_LIMIT         ?= 12

# Hold buffers of a level, in percent of its placed cells
HOLD_BUFFER_LIMIT     ?= 5

# Band around the utilization target that the final bank may take
BANK_UTILIZATION_BAND ?= 3

# Drivers whose net has loads but no parasitics
FLAT_UNANNOTATED_LIMIT ?= 10

# Name of the run in the generated tables
FLAT_RUN ?= the layouts in $(FLAT_HUB_OUT) and $(FLAT_BANK_OUT)

ASAP7_LEF_DIR = $(ASAP7_DIR)/lef
MEASURE_LEFS  = $(ASAP7_TECH_LEF) $(foreach vt,L SL R,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

# Drop at the worst bank by segment of the grid, and the top's drop map
# The split runs in OpenROAD on the DEF, since its solver gives the sign-off
# figure. It draws each bank pin's current at the pin's centre, where the
# layout tool's spreads it over the landing points.
IR_SPLIT_OUT     ?= $(GRADE_BUILD)/irsplit
IR_SPLIT_TOOL    ?= openroad
IR_SPLIT_NETS    ?= VDD VSS
IR_SPLIT_SOURCES ?= signoff/hub.power.toml
SUPPLY_VOLTS     ?= 0.7
IR_SPLIT_SETTINGS = IR_SPLIT_DEF=$(HUB_FINAL)/hub.def IR_SPLIT_LEFS="$(MEASURE_LEFS) $(BANK_VIEWS)/bank.lef" \
  IR_SPLIT_RC=$(ASAP7_DIR)/setRC.tcl IR_SPLIT_POWER=$(FLAT_HUB_OUT)/power/instances.tsv \
  IR_SPLIT_BLOCK_REPORTS=$(FLAT_BANK_OUT)/report.json IR_SPLIT_SOURCES=$(IR_SPLIT_SOURCES) \
  IR_SPLIT_VOLTS=$(SUPPLY_VOLTS) IR_SPLIT_NETS="$(IR_SPLIT_NETS)" IR_SPLIT_OUT=$(IR_SPLIT_OUT)

# Rule whose markers at the top lie on the register files inside the banks
MACRO_MARKER_RULE ?= M4.W.3
MACRO_MARKER_LEF   = $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef

.PHONY: measure-hub flat-timing segment-table measure-vt measure-floorplan measure-setup check-macro-markers ir-split
.PHONY: measure-hold hold-split hold-margin

# Every measurement, each run to its end
measure-hub:
	@status=0; for target in flat-timing measure-vt measure-floorplan measure-setup measure-hold; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# Run a measurement script, show its own lines and keep its log
# $(1) script, $(2) log, $(3) prefix of its lines, $(4) its settings,
# $(5) the tool, by default the layout tool
define run_measurement
	@test -n "$(or $(5),$(PNR_TOOL_EXE))" && command -v $(or $(5),$(PNR_TOOL_EXE)) > /dev/null || \
	  { echo "$(3): FAIL $(or $(5),the layout tool) is not installed"; exit 1; }
	@mkdir -p $(dir $(2))
	@{ $(4) $(or $(5),$(PNR_TOOL_EXE)) -threads $(MEASURE_THREADS) -exit $(1) 2>&1; echo $$? > $(2).status; } \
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
	@FLAT_OUT=$(MEASURE_OUT)/flat SEGMENT_DOC=doc/bus_plan.rst SEGMENT_GRADE=$(GRADE_SUFFIX) FLAT_RUN="$(FLAT_RUN)" \
	  tclsh scripts/segment_table.tcl

# SLVT share of both levels' final netlists
measure-vt:
	$(call run_measurement,scripts/measure_vt.tcl,$(MEASURE_OUT)/vt.log,measure_vt,MEASURE_LIBS="$(SLOW_LIBS) $(SYNTH_MACRO_LIBS)")

# Bank utilization and channel widths of the final layouts
measure-floorplan:
	$(call run_measurement,scripts/measure_floorplan.tcl,$(MEASURE_OUT)/floorplan.log,measure_floorplan,MEASURE_LEFS="$(MEASURE_LEFS)")

# Hold buffers of one level by stage, endpoint and clock branch
# The databases after the tree and after routing are read first, each in a
# session of its own, for the names of their hold buffers. The top is timed
# with the bank's own views from the same build.
SPLIT_LEVEL ?= hub
SPLIT_BUILD ?= $(GRADE_BUILD)
SPLIT_OUT   ?= $(GRADE_BUILD)/split
SPLIT_FROM   = $(SPLIT_BUILD)/$(SPLIT_LEVEL)
SPLIT_STEM   = $(SPLIT_OUT)/$(SPLIT_LEVEL)
split_view   = $(if $(filter hub,$(SPLIT_LEVEL)),$(SPLIT_BUILD)/bank/views/bank_$(1).lib,$(SYNTH_MACRO_LIBS))
SPLIT_SETTINGS = SPLIT_LEVEL=$(SPLIT_LEVEL) SPLIT_STEP=report SPLIT_DB=$(SPLIT_FROM)/final/$(SPLIT_LEVEL).odb \
  SPLIT_SPEF=$(SPLIT_FROM)/final/$(SPLIT_LEVEL).spef SPLIT_SDC=$(SPLIT_FROM)/final/$(SPLIT_LEVEL).sdc \
  SPLIT_CHAINS=$(SPLIT_FROM)/scan_chains.txt SPLIT_CONFIG=flow/$(SPLIT_LEVEL)/config.mk \
  SPLIT_TREE_NAMES=$(SPLIT_STEM).tree_names.txt SPLIT_ROUTE_NAMES=$(SPLIT_STEM).route_names.txt \
  SPLIT_FAST_LIBS="$(call corner_libs,FF) $(call split_view,fast)" \
  SPLIT_SLOW_LIBS="$(call corner_libs,SS) $(call split_view,slow)" SPLIT_REPORT=$(SPLIT_STEM).txt

hold-split:
	@rm -f $(SPLIT_STEM).tree_names.txt $(SPLIT_STEM).route_names.txt $(SPLIT_STEM).txt
	$(call run_measurement,scripts/hold_split.tcl,$(SPLIT_STEM).tree.log,hold_split,SPLIT_LEVEL=$(SPLIT_LEVEL) \
	  SPLIT_STEP=names SPLIT_DB=$(SPLIT_FROM)/cts.odb SPLIT_NAMES=$(SPLIT_STEM).tree_names.txt)
	$(call run_measurement,scripts/hold_split.tcl,$(SPLIT_STEM).route.log,hold_split,SPLIT_LEVEL=$(SPLIT_LEVEL) \
	  SPLIT_STEP=names SPLIT_DB=$(SPLIT_FROM)/route.odb SPLIT_NAMES=$(SPLIT_STEM).route_names.txt)
	$(call run_measurement,scripts/hold_split.tcl,$(SPLIT_STEM).log,hold_split,$(SPLIT_SETTINGS))

# Hold buffers of each final layout by repair stage
measure-hold:
	$(call run_measurement,scripts/measure_hold.tcl,$(MEASURE_OUT)/hold.log,measure_hold,MEASURE_LEFS="$(MEASURE_LEFS)")

# Setup without the lockup latches at the slow corner
# Each level is timed alone in both modes, the top with the bank's slow view
# as its sign-off reads it. Flat timing gives the functional mode of the
# flat design, so only its shift mode runs here.
SETUP_RUNS     ?= bank-func bank-shift hub-func hub-shift flat-shift
SETUP_SDC_bank ?= constraints/bank.sdc
SETUP_SDC_hub  ?= constraints/hub.sdc
SETUP_SDC_flat ?= constraints/hub.sdc
SETUP_LIBS_bank = $(SLOW_LIBS) $(SYNTH_MACRO_LIBS)
SETUP_LIBS_hub  = $(HUB_SLOW_LIBS)
SETUP_LIBS_flat = $(SLOW_LIBS) $(SYNTH_MACRO_LIBS)

setup_level    = $(word 1,$(subst -, ,$(1)))
setup_settings = SETUP_LEVEL=$(call setup_level,$(1)) SETUP_MODE=$(word 2,$(subst -, ,$(1))) SETUP_CORNER=SS \
  SETUP_SDC=$(SETUP_SDC_$(call setup_level,$(1))) SETUP_LIBS="$(SETUP_LIBS_$(call setup_level,$(1)))" \
  SETUP_REPORTS=$(MEASURE_OUT)/setup/$(1)

measure-setup:
	@status=0; for run in $(SETUP_RUNS); do \
	  $(MAKE) --no-print-directory measure-setup-$$run || status=1; \
	done; exit $$status

measure-setup-%:
	$(call run_measurement,scripts/measure_setup.tcl,$(MEASURE_OUT)/setup/$*.log,measure_setup,$(call setup_settings,$*))

# Top's drc markers against the register file pins in each bank
check-macro-markers:
	@python3 scripts/check_macro_markers.py $(FLAT_HUB_OUT) --block-run $(FLAT_BANK_OUT) \
	  --top-def $(HUB_FINAL)/hub.def --block-def $(BANK_FINAL)/bank.def \
	  --macro-lef $(MACRO_MARKER_LEF) --rule $(MACRO_MARKER_RULE)

# Drop split at the worst bank, then the map of the top's VDD drop
ir-split:
	$(call run_measurement,scripts/ir_split.tcl,$(IR_SPLIT_OUT)/ir_split.log,ir_split,$(IR_SPLIT_SETTINGS),$(IR_SPLIT_TOOL))
	@python3 scripts/ir_map.py $(IR_SPLIT_OUT)/VDD.bumps.map.tsv $(IR_SPLIT_OUT)/hub_ir_vdd.png --net VDD

export FLAT_BANK_OUT FLAT_HUB_OUT FLAT_UNANNOTATED_LIMIT FLAT_INSERTION_LIMIT FLAT_SKEW_LIMIT
export SLVT_LIMIT BANK_UTILIZATION_PCT BANK_UTILIZATION_BAND CHANNEL_LIMIT HOLD_BUFFER_LIMIT
export FLAT_SDC = constraints/hub.sdc
export FLAT_PORT_BUDGETS = signoff/bank$(GRADE_SUFFIX).toml signoff/bank.common.toml
export MEASURE_BANK_DEF = $(FLAT_BANK_OUT)/layout/final.def
export MEASURE_HUB_DEF = $(FLAT_HUB_OUT)/layout/final.def

# Hold slack at FF after the tree against the routed wires, by endpoint kind
# The tree stage is timed on placement estimates, the routed database before
# the ECO round on extracted wires, each in a session of its own.
MARGIN_LEVEL ?= hub
MARGIN_BUILD ?= $(GRADE_BUILD)
MARGIN_OUT   ?= $(GRADE_BUILD)/margin/$(MARGIN_LEVEL)
margin_view   = $(if $(filter hub,$(MARGIN_LEVEL)),$(MARGIN_BUILD)/bank/views/bank_fast.lib,$(SYNTH_MACRO_LIBS))
MARGIN_SETTINGS = MARGIN_OUT=$(MARGIN_OUT) MARGIN_SDC=$(MARGIN_BUILD)/$(MARGIN_LEVEL)/route.sdc \
  MARGIN_LIBS="$(call corner_libs,FF) $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(margin_view)" \
  MARGIN_RULES=$(ASAP7_DIR)/rcx_patterns.rules PLATFORM_DIR=$(ASAP7_DIR)

hold-margin:
	@rm -f $(MARGIN_OUT)/tree.tsv $(MARGIN_OUT)/routed.tsv $(MARGIN_OUT)/loss.txt
	$(call run_measurement,scripts/hold_margin.tcl,$(MARGIN_OUT)/tree.log,hold_margin,MARGIN_STAGE=tree \
	  MARGIN_DB=$(MARGIN_BUILD)/$(MARGIN_LEVEL)/cts.odb $(MARGIN_SETTINGS))
	$(call run_measurement,scripts/hold_margin.tcl,$(MARGIN_OUT)/routed.log,hold_margin,MARGIN_STAGE=routed \
	  MARGIN_DB=$(MARGIN_BUILD)/$(MARGIN_LEVEL)/route.odb $(MARGIN_SETTINGS))
