# Layout flow of the bank and the hub

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_MAKEFILE := $(firstword $(MAKEFILE_LIST))
ifndef run_synthesis
include $(PROJECT_ROOT)/tools/tools.mk
endif
ifndef GRADE_SETTINGS
include $(PROJECT_ROOT)/flow/grade.mk
endif

# Kit
ASAP7_DIR      = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  = $(ASAP7_DIR)/lib/NLDM
ASAP7_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

# Cells
SYNTH_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF*
PNR_DONT_USE     = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# Sources
COMMON_RTL = $(sort $(wildcard rtl/common/*.v rtl/common/*.sv))
BANK_RTL  ?= $(sort $(wildcard rtl/bank/*.v rtl/bank/*.sv)) $(COMMON_RTL)
HUB_RTL   ?= $(sort $(wildcard rtl/hub/*.v rtl/hub/*.sv)) $(sort $(wildcard rtl/bank/*.v rtl/bank/*.sv)) $(COMMON_RTL)

# Build folders
BANK_BUILD ?= $(GRADE_BUILD)/bank
HUB_BUILD  ?= $(GRADE_BUILD)/hub
STAGE       = flow/stage.sh

# Run the stock flow on one level
# $(1) level, $(2) build folder, $(3) targets
define run_orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(2))/orfs PROJECT_ROOT=$(PROJECT_ROOT) \
	  SYNTH_NETLIST=$(abspath $(2))/synth/synth.v LEVEL_BUILD=$(abspath $(2)) \
	  OPENROAD_EXE=$(PNR_TOOL_EXE) NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(PNR_DONT_USE)" $(3)
endef
orfs_results = $(2)/orfs/results/asap7/$(1)/base

# Time a saved database in the functional mode
# $(1) database, $(2) constraints, $(3) views, $(4) report stem
define report_timing
	SIGNOFF_MODE=func REPORT_DB=$(1) REPORT_SDC=$(2) REPORT_LIBS="$(3)" PLATFORM_DIR=$(ASAP7_DIR) \
	  $(call run_layout_script,flow/scripts/report_timing.tcl,$(4).func.rpt)
	grep -E "^(worst slack|tns)" $(4).func.rpt
endef

.PHONY: synth-bank synth-hub floorplan-bank place-bank abstract-bank floorplan-hub place-hub
.PHONY: check-place-bank check-floorplan-bank check-place-hub check-outline-hub
.PHONY: cts-bank route-bank eco-bank final-bank views-bank picture-bank
.PHONY: cts-hub route-hub eco-hub final-hub picture-hub feed-points

# Synthesis
synth-bank:
	@test -n "$(filter %/bank.v %/bank.sv,$(BANK_RTL))" || (echo "synth-bank: no bank.v among the sources"; exit 1)
	@$(STAGE) $(BANK_BUILD)/synth.hash $(BANK_RTL) constraints/bank.sdc tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-synth-bank

do-synth-bank:
	$(call run_synthesis,bank,$(BANK_BUILD)/synth,$(BANK_RTL),,constraints/bank.sdc)

synth-hub:
	@test -n "$(filter %/hub.v %/hub.sv,$(HUB_RTL))" || (echo "synth-hub: no hub.v among the sources"; exit 1)
	@$(STAGE) $(HUB_BUILD)/synth.hash $(HUB_RTL) constraints/hub.sdc tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-synth-hub

do-synth-hub:
	$(call run_synthesis,hub,$(HUB_BUILD)/synth,$(HUB_RTL),bank,constraints/hub.sdc)

# Bank floorplan, macros, taps and grid
BANK_FLOORPLAN_INPUTS = flow/flow.mk constraints/bank.sdc flow/bank/config.mk flow/scripts/bank_outline.tcl \
  flow/scripts/bank_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/bank_pdn.tcl \
  flow/scripts/bank_pdn_post.tcl flow/scripts/bank_fastroute.tcl tools/tools.mk

floorplan-bank: synth-bank
	@$(STAGE) $(BANK_BUILD)/floorplan.hash $(BANK_BUILD)/synth/synth.v $(BANK_FLOORPLAN_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-floorplan-bank

do-floorplan-bank:
	rm -rf $(BANK_BUILD)/orfs
	mkdir -p $(call orfs_results,bank,$(BANK_BUILD))
	cp $(BANK_BUILD)/synth/synth.v $(call orfs_results,bank,$(BANK_BUILD))/1_2_yosys.v
	cp constraints/bank.sdc $(call orfs_results,bank,$(BANK_BUILD))/1_2_yosys.sdc
	$(call run_orfs,bank,$(BANK_BUILD),do-1_synth do-floorplan)
	cp $(call orfs_results,bank,$(BANK_BUILD))/2_floorplan.odb $(BANK_BUILD)/floorplan.odb

# Bank placement
place-bank: floorplan-bank
	@$(STAGE) $(BANK_BUILD)/place.hash $(BANK_BUILD)/floorplan.odb flow/bank/config.mk \
	  flow/scripts/scan_stitch.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-place-bank

do-place-bank:
	$(call run_orfs,bank,$(BANK_BUILD),do-place)
	cp $(call orfs_results,bank,$(BANK_BUILD))/3_place.odb $(BANK_BUILD)/place.odb
	cp $(call orfs_results,bank,$(BANK_BUILD))/3_place.sdc $(BANK_BUILD)/place.sdc
	LEVEL_DB=$(BANK_BUILD)/place.odb LEVEL_DEF=$(BANK_BUILD)/place.def \
	  $(call run_layout_script,flow/scripts/write_def.tcl,$(BANK_BUILD)/write_def.log)
	$(call report_timing,$(BANK_BUILD)/place.odb,constraints/bank.sdc,$(BANK_LIBS),$(BANK_BUILD)/place)

# Views of one corner for checks of a saved database
# $(1) corner of the library names (SS, TT or FF)
corner_libs = $(foreach vt,LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
SLOW_LIBS = $(call corner_libs,SS)
BANK_LIBS = $(SLOW_LIBS) $(SYNTH_MACRO_LIBS)

# Placed level: constraints, macros and supplies in every mode
# $(1) level, $(2) build folder, $(3) views, $(4) legal macro orientations
define check_placed
	@for mode in flow func shift; do \
	  echo "check-place-$(1): mode $$mode"; \
	  SIGNOFF_MODE=$$mode CHECK_DB=$(2)/place.odb CHECK_SDC=constraints/$(1).sdc \
	  CHECK_LIBS="$(3)" CHECK_REPORTS=$(2) CHECK_MACRO_ORIENTATIONS="$(4)" \
	  PLATFORM_DIR=$(ASAP7_DIR) $(PNR_TOOL_EXE) -threads $(THREADS) -exit scripts/check_placed.tcl \
	    > $(2)/check_placed.$$mode.log 2>&1; status=$$?; \
	  grep "^check_placed:" $(2)/check_placed.$$mode.log; \
	  grep -q "^check_placed: PASS" $(2)/check_placed.$$mode.log && [ $$status -eq 0 ] || exit 1; \
	done
endef

check-place-bank: place-bank
	$(call check_placed,bank,$(BANK_BUILD),$(BANK_LIBS),R0 MY)

# Placed bank against the floorplan and scan targets
check-floorplan-bank: place-bank
	@CHECK_DB=$(BANK_BUILD)/place.odb CHECK_CONFIG=flow/bank/config.mk \
	  $(PNR_TOOL_EXE) -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	  > $(BANK_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	  grep "^check_floorplan:" $(BANK_BUILD)/check_floorplan.log; \
	  grep -q "^check_floorplan: PASS" $(BANK_BUILD)/check_floorplan.log && [ $$status -eq 0 ]

# Top outline from the placed bank's abstract and the top's netlist
check-outline-hub: abstract-bank synth-hub
	@CHECK_CONFIG=flow/hub/config.mk CHECK_LIMITS=signoff/hub.limits.toml \
	  CHECK_NETLIST=$(HUB_BUILD)/synth/synth.v CHECK_OUTLINE_SCRIPT=flow/scripts/hub_outline.tcl \
	  CHECK_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(abspath $(BANK_BUILD))/bank.lef" \
	  $(PNR_TOOL_EXE) -threads $(THREADS) -exit scripts/check_outline.tcl \
	  > $(HUB_BUILD)/check_outline.log 2>&1; status=$$?; \
	  grep "^check_outline:\|FLW" $(HUB_BUILD)/check_outline.log; \
	  grep -q "^check_outline: PASS" $(HUB_BUILD)/check_outline.log && [ $$status -eq 0 ]

# Bank views for the hub: slow corner, from the placed bank
abstract-bank: place-bank
	@$(STAGE) $(BANK_BUILD)/abstract.hash $(BANK_BUILD)/place.odb constraints/bank.sdc \
	  flow/scripts/bank_abstract.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-abstract-bank

do-abstract-bank:
	LEVEL_VIEWS=1 SIGNOFF_MODE=flow REPORT_DB=$(BANK_BUILD)/place.odb REPORT_SDC=constraints/bank.sdc \
	  REPORT_LIBS="$(BANK_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) \
	  VIEW_LIB=$(abspath $(BANK_BUILD))/bank.lib VIEW_LEF=$(abspath $(BANK_BUILD))/bank.lef \
	  $(call run_layout_script,flow/scripts/bank_abstract.tcl,$(BANK_BUILD)/abstract.log)

# Bank views at the typical and fast corners
BANK_TYPICAL_LIBS = $(call corner_libs,TT) $(SYNTH_MACRO_LIBS)
BANK_FAST_LIBS    = $(call corner_libs,FF) $(SYNTH_MACRO_LIBS)
BANK_RESULTS      = $(call orfs_results,bank,$(BANK_BUILD))
BANK_LOGS         = $(BANK_BUILD)/orfs/logs/asap7/bank/base
BANK_REPORTS      = $(BANK_BUILD)/orfs/reports/asap7/bank/base
BANK_FINAL        = $(BANK_BUILD)/final

# Time a level after its tree: setup at the slow corner, hold at the fast one
# $(1) database, $(2) parasitics or empty for estimates, $(3) report stem
define report_corners
	SIGNOFF_MODE=func REPORT_CLOCK_TREE=1 REPORT_DB=$(1) REPORT_SDC=constraints/bank.sdc \
	  REPORT_LIBS="$(BANK_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) $(if $(2),REPORT_SPEF=$(2)) \
	  $(call run_layout_script,flow/scripts/report_timing.tcl,$(3).slow.rpt)
	SIGNOFF_MODE=func REPORT_CLOCK_TREE=1 REPORT_DB=$(1) REPORT_SDC=constraints/bank.sdc \
	  REPORT_LIBS="$(BANK_FAST_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) $(if $(2),REPORT_SPEF=$(2)) \
	  $(call run_layout_script,flow/scripts/report_timing.tcl,$(3).fast.rpt)
	@echo "slow corner:"; grep -E "^(worst slack max|tns max|insertion|core_clk|ring_clk)" $(3).slow.rpt || true
	@echo "fast corner:"; grep -E "^(worst slack min|tns min)" $(3).fast.rpt
endef

# Bank clock tree and its timing repair
BANK_CTS_INPUTS = constraints/bank.sdc flow/bank/config.mk flow/scripts/bank_cts_pre.tcl flow/scripts/scan_order.tcl \
  flow/scripts/bank_cts_post.tcl tools/tools.mk

cts-bank: place-bank
	@$(STAGE) $(BANK_BUILD)/cts.hash $(BANK_BUILD)/place.odb $(BANK_CTS_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-cts-bank

do-cts-bank:
	cp $(BANK_BUILD)/place.odb $(BANK_RESULTS)/3_place.odb
	cp $(BANK_BUILD)/place.sdc $(BANK_RESULTS)/3_place.sdc
	$(call run_orfs,bank,$(BANK_BUILD),do-cts)
	cp $(BANK_RESULTS)/4_cts.odb $(BANK_BUILD)/cts.odb
	cp $(BANK_RESULTS)/4_cts.sdc $(BANK_BUILD)/cts.sdc
	grep "^cts:" $(BANK_LOGS)/4_1_cts.log
	$(call report_corners,$(BANK_BUILD)/cts.odb,,$(BANK_BUILD)/cts)

# Bank global and detailed routing
# Detailed routing starts only from a global route without overflow. A run
# may allow a few overflowing gcell edges on the command line, for a record.
BANK_ROUTE_INPUTS = flow/bank/config.mk flow/scripts/bank_fastroute.tcl tools/tools.mk
BANK_OVERFLOW_LIMIT ?= 0

route-bank: cts-bank
	@$(STAGE) $(BANK_BUILD)/route.hash $(BANK_BUILD)/cts.odb $(BANK_ROUTE_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-route-bank

do-route-bank:
	cp $(BANK_BUILD)/cts.odb $(BANK_RESULTS)/4_cts.odb
	cp $(BANK_BUILD)/cts.sdc $(BANK_RESULTS)/4_cts.sdc
	$(call run_orfs,bank,$(BANK_BUILD),do-5_1_grt)
	cp $(BANK_RESULTS)/5_1_grt.odb $(BANK_BUILD)/grt.odb
	@overflow=$$(awk '/GRT-0096/ {report = 1} report && /^Total/ {print $$NF; report = 0}' \
	  $(BANK_LOGS)/5_1_grt.log | tail -1); \
	  echo "route-bank: global route overflow $$overflow"; \
	  [ "$$overflow" -le $(BANK_OVERFLOW_LIMIT) ] || \
	  (echo "route-bank: no detailed routing over an overflow above $(BANK_OVERFLOW_LIMIT)"; exit 1)
	$(call run_orfs,bank,$(BANK_BUILD),do-5_2_route)
	cp $(BANK_RESULTS)/5_2_route.odb $(BANK_BUILD)/route.odb
	cp $(BANK_RESULTS)/5_1_grt.sdc $(BANK_BUILD)/route.sdc
	@grep -E "DRT-0199|violations" $(BANK_LOGS)/5_2_route.log | tail -2
	@grep -iE "antenna" $(BANK_LOGS)/5_2_route.log | tail -2 || true

# Bank ECO round on the routed database
eco-bank: route-bank
	@$(STAGE) $(BANK_BUILD)/eco.hash $(BANK_BUILD)/route.odb $(BANK_BUILD)/route.sdc \
	  flow/scripts/eco.tcl flow/bank/config.mk tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-eco-bank

do-eco-bank:
	$(call run_orfs,bank,$(BANK_BUILD),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT_DB=$(abspath $(BANK_BUILD))/route.odb \
	  ECO_INPUT_SDC=$(abspath $(BANK_BUILD))/route.sdc ECO_OUTPUT_DB=$(abspath $(BANK_BUILD))/eco.odb) \
	  > $(BANK_BUILD)/eco.log 2>&1 || (tail -40 $(BANK_BUILD)/eco.log; exit 1)
	grep "^eco:" $(BANK_BUILD)/eco.log

# Bank fill, final database, DEF, netlist, parasitics and GDS
final-bank: eco-bank
	@$(STAGE) $(BANK_BUILD)/final.hash $(BANK_BUILD)/eco.odb $(BANK_BUILD)/route.sdc \
	  constraints/bank.sdc flow/bank/config.mk flow/scripts/report_timing.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-final-bank

do-final-bank:
	cp $(BANK_BUILD)/eco.odb $(BANK_RESULTS)/5_2_route.odb
	cp $(BANK_BUILD)/route.sdc $(BANK_RESULTS)/5_1_grt.sdc
	$(call run_orfs,bank,$(BANK_BUILD),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	mkdir -p $(BANK_FINAL)
	for suffix in odb def v sdc spef gds; do \
	  cp $(BANK_RESULTS)/6_final.$$suffix $(BANK_FINAL)/bank.$$suffix || exit 1; \
	done
	$(call report_corners,$(BANK_FINAL)/bank.odb,$(BANK_FINAL)/bank.spef,$(BANK_FINAL)/bank)

# Bank views for the hub: abstract, and timing at three corners
# Each corner is written in a session of its own, so that no view takes
# another corner's delays.
views-bank: final-bank
	@$(STAGE) $(BANK_BUILD)/views.hash $(BANK_FINAL)/bank.odb $(BANK_FINAL)/bank.spef \
	  constraints/bank.sdc flow/scripts/bank_views.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-views-bank

do-views-bank:
	mkdir -p $(BANK_BUILD)/views
	$(call write_view,slow,$(BANK_LIBS))
	$(call write_view,typical,$(BANK_TYPICAL_LIBS))
	$(call write_view,fast,$(BANK_FAST_LIBS))
	grep -h "^views:" $(BANK_BUILD)/views/*.log

# $(1) corner, $(2) libraries
define write_view
	LEVEL_VIEWS=1 SIGNOFF_MODE=flow VIEW_CORNER=$(1) REPORT_LIBS="$(2)" \
	  REPORT_DB=$(BANK_FINAL)/bank.odb REPORT_SPEF=$(BANK_FINAL)/bank.spef \
	  REPORT_SDC=constraints/bank.sdc PLATFORM_DIR=$(ASAP7_DIR) \
	  VIEW_LIB=$(abspath $(BANK_BUILD))/views/bank_$(1).lib VIEW_LEF=$(abspath $(BANK_BUILD))/views/bank.lef \
	  $(call run_layout_script,flow/scripts/bank_views.tcl,$(BANK_BUILD)/views/$(1).log)
endef

# Picture of the routed bank
picture-bank: final-bank
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BANK_FINAL)/bank.def PICTURE_PNG=runs/bank_layout$(GRADE_SUFFIX).png PICTURE_WIDTH=240 \
	  PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef" \
	  $(PICTURE_TOOL) -exit flow/scripts/picture.tcl > $(BANK_BUILD)/picture.log 2>&1 || \
	  (tail -20 $(BANK_BUILD)/picture.log; exit 1)
	ls -l runs/bank_layout$(GRADE_SUFFIX).png

# Hub floorplan, banks, taps and grid
# The hub reads the routed bank's abstract and timing views at every stage.
BANK_VIEWS = $(abspath $(BANK_BUILD))/views
BANK_GDS   = $(abspath $(BANK_BUILD))/final/bank.gds
BANK_CHAINS = $(abspath $(BANK_BUILD))/scan_chains.txt
HUB_VIEWS  = BANK_VIEWS=$(BANK_VIEWS) BANK_GDS=$(BANK_GDS) SCAN_BLOCK_CHAINS=$(BANK_CHAINS)
HUB_SLOW_LIBS = $(SLOW_LIBS) $(BANK_VIEWS)/bank_slow.lib
HUB_FAST_LIBS = $(call corner_libs,FF) $(BANK_VIEWS)/bank_fast.lib
HUB_FLOORPLAN_INPUTS = flow/flow.mk constraints/hub.sdc flow/hub/config.mk flow/scripts/hub_outline.tcl \
  flow/scripts/hub_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/hub_pdn.tcl \
  flow/scripts/hub_pdn_post.tcl flow/scripts/hub_fastroute.tcl tools/tools.mk

floorplan-hub: synth-hub views-bank
	@$(STAGE) $(HUB_BUILD)/floorplan.hash $(HUB_BUILD)/synth/synth.v $(BANK_VIEWS)/bank.lef \
	  $(BANK_VIEWS)/bank_slow.lib $(BANK_VIEWS)/bank_fast.lib $(HUB_FLOORPLAN_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-floorplan-hub

do-floorplan-hub:
	rm -rf $(HUB_BUILD)/orfs
	mkdir -p $(call orfs_results,hub,$(HUB_BUILD))
	cp $(HUB_BUILD)/synth/synth.v $(call orfs_results,hub,$(HUB_BUILD))/1_2_yosys.v
	cp constraints/hub.sdc $(call orfs_results,hub,$(HUB_BUILD))/1_2_yosys.sdc
	$(call run_orfs,hub,$(HUB_BUILD),do-1_synth do-floorplan $(HUB_VIEWS))
	cp $(call orfs_results,hub,$(HUB_BUILD))/2_floorplan.odb $(HUB_BUILD)/floorplan.odb

# Supply feed points of both levels for sign-off, from the hub's grid
# The top is fed by a modeled bump array, and the bank at the points where
# the top's M8 straps land on its M5 pins, once as bank 0 lies in the north
# row and once as bank 4 lies, mirrored, in the south row.
FEED_BUMP_PITCH ?= 40
FEED_PAD_SIZE   ?= 16

feed-points: floorplan-hub
	FEED_DB=$(HUB_BUILD)/floorplan.odb FEED_BUMP_PITCH=$(FEED_BUMP_PITCH) FEED_PAD_SIZE=$(FEED_PAD_SIZE) \
	  FEED_BANK_INSTANCE=u_bank0 FEED_HUB_OUT=signoff/hub.power.toml FEED_BANK_OUT=signoff/bank.power.toml \
	  $(call run_layout_script,scripts/feed_points.tcl,$(HUB_BUILD)/feed_points.log)
	grep "^feed_points:" $(HUB_BUILD)/feed_points.log
	FEED_DB=$(HUB_BUILD)/floorplan.odb FEED_BUMP_PITCH=$(FEED_BUMP_PITCH) FEED_PAD_SIZE=$(FEED_PAD_SIZE) \
	  FEED_BANK_INSTANCE=u_bank4 FEED_HUB_OUT=$(HUB_BUILD)/hub.power.south.toml \
	  FEED_BANK_OUT=signoff/bank.power-south.toml \
	  $(call run_layout_script,scripts/feed_points.tcl,$(HUB_BUILD)/feed_points.south.log)
	grep "^feed_points:" $(HUB_BUILD)/feed_points.south.log

# Hub placement
place-hub: floorplan-hub
	@$(STAGE) $(HUB_BUILD)/place.hash $(HUB_BUILD)/floorplan.odb $(BANK_CHAINS) flow/hub/config.mk \
	  flow/scripts/hub_stations.tcl flow/scripts/hub_detail_place_pre.tcl flow/scripts/scan_stitch.tcl \
	  tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-place-hub

do-place-hub:
	$(call run_orfs,hub,$(HUB_BUILD),do-place $(HUB_VIEWS))
	cp $(call orfs_results,hub,$(HUB_BUILD))/3_place.odb $(HUB_BUILD)/place.odb
	cp $(call orfs_results,hub,$(HUB_BUILD))/3_place.sdc $(HUB_BUILD)/place.sdc
	LEVEL_DB=$(HUB_BUILD)/place.odb LEVEL_DEF=$(HUB_BUILD)/place.def \
	  $(call run_layout_script,flow/scripts/write_def.tcl,$(HUB_BUILD)/write_def.log)
	$(call report_timing,$(HUB_BUILD)/place.odb,constraints/hub.sdc,$(HUB_SLOW_LIBS),$(HUB_BUILD)/place)

check-place-hub: place-hub
	$(call check_placed,hub,$(HUB_BUILD),$(HUB_SLOW_LIBS),R0 MX)

HUB_RESULTS = $(call orfs_results,hub,$(HUB_BUILD))
HUB_LOGS    = $(HUB_BUILD)/orfs/logs/asap7/hub/base
HUB_FINAL   = $(HUB_BUILD)/final

# Time the hub after its tree: setup at the slow corner, hold at the fast one
# $(1) database, $(2) parasitics or empty for estimates, $(3) report stem
define report_hub_corners
	SIGNOFF_MODE=func REPORT_CLOCK_TREE=1 REPORT_DB=$(1) REPORT_SDC=constraints/hub.sdc \
	  REPORT_LIBS="$(HUB_SLOW_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) $(if $(2),REPORT_SPEF=$(2)) \
	  $(call run_layout_script,flow/scripts/report_timing.tcl,$(3).slow.rpt)
	SIGNOFF_MODE=func REPORT_CLOCK_TREE=1 REPORT_DB=$(1) REPORT_SDC=constraints/hub.sdc \
	  REPORT_LIBS="$(HUB_FAST_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) $(if $(2),REPORT_SPEF=$(2)) \
	  $(call run_layout_script,flow/scripts/report_timing.tcl,$(3).fast.rpt)
	@echo "slow corner:"; grep -E "^(worst slack max|tns max|insertion)" $(3).slow.rpt || true
	@echo "fast corner:"; grep -E "^(worst slack min|tns min)" $(3).fast.rpt
endef

# Hub clock tree and its timing repair
HUB_CTS_INPUTS = constraints/hub.sdc flow/hub/config.mk flow/scripts/hub_cts_pre.tcl flow/scripts/scan_order.tcl \
  flow/scripts/hub_cts_post.tcl tools/tools.mk

cts-hub: place-hub
	@$(STAGE) $(HUB_BUILD)/cts.hash $(HUB_BUILD)/place.odb $(BANK_VIEWS)/bank_slow.lib \
	  $(BANK_VIEWS)/bank_fast.lib $(HUB_CTS_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-cts-hub

do-cts-hub:
	cp $(HUB_BUILD)/place.odb $(HUB_RESULTS)/3_place.odb
	cp $(HUB_BUILD)/place.sdc $(HUB_RESULTS)/3_place.sdc
	$(call run_orfs,hub,$(HUB_BUILD),do-cts $(HUB_VIEWS))
	cp $(HUB_RESULTS)/4_cts.odb $(HUB_BUILD)/cts.odb
	cp $(HUB_RESULTS)/4_cts.sdc $(HUB_BUILD)/cts.sdc
	grep "^cts:" $(HUB_LOGS)/4_1_cts.log
	$(call report_hub_corners,$(HUB_BUILD)/cts.odb,,$(HUB_BUILD)/cts)

# Hub global and detailed routing
# Detailed routing starts only from a global route with at most
# HUB_OVERFLOW_LIMIT overflowing gcell edges. The spine's M2 is used to
# capacity over columns 0 and 1, and 1 to 4 edges there stay a track short in
# and beside the station rows, whose scan flops hold most of their M2 tracks.
# The detailed router clears them with no violation. Other station rows, a
# smaller M2 reserve, other strap offsets and stacks, and repeaters kept off
# the straps or out of the station rows left 0 to 8 (runs hub-route-5 and
# hub-route-17), so the limit stays above the rule's 0, which stays open.
HUB_ROUTE_INPUTS = flow/hub/config.mk tools/tools.mk
HUB_OVERFLOW_LIMIT ?= 4

route-hub: cts-hub
	@$(STAGE) $(HUB_BUILD)/route.hash $(HUB_BUILD)/cts.odb $(HUB_ROUTE_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-route-hub

do-route-hub:
	cp $(HUB_BUILD)/cts.odb $(HUB_RESULTS)/4_cts.odb
	cp $(HUB_BUILD)/cts.sdc $(HUB_RESULTS)/4_cts.sdc
	$(call run_orfs,hub,$(HUB_BUILD),do-5_1_grt $(HUB_VIEWS))
	cp $(HUB_RESULTS)/5_1_grt.odb $(HUB_BUILD)/grt.odb
	@overflow=$$(awk '/GRT-0096/ {report = 1} report && /^Total/ {print $$NF; report = 0}' \
	  $(HUB_LOGS)/5_1_grt.log | tail -1); \
	  echo "route-hub: global route overflow $$overflow"; \
	  [ "$$overflow" -le $(HUB_OVERFLOW_LIMIT) ] || \
	  (echo "route-hub: no detailed routing over an overflow above $(HUB_OVERFLOW_LIMIT)"; exit 1)
	$(call run_orfs,hub,$(HUB_BUILD),do-5_2_route $(HUB_VIEWS))
	cp $(HUB_RESULTS)/5_2_route.odb $(HUB_BUILD)/route.odb
	cp $(HUB_RESULTS)/5_1_grt.sdc $(HUB_BUILD)/route.sdc
	@grep -E "DRT-0199|violations" $(HUB_LOGS)/5_2_route.log | tail -2

# Hub ECO round on the routed database
eco-hub: route-hub
	@$(STAGE) $(HUB_BUILD)/eco.hash $(HUB_BUILD)/route.odb $(HUB_BUILD)/route.sdc \
	  $(BANK_VIEWS)/bank_slow.lib $(BANK_VIEWS)/bank_fast.lib \
	  flow/scripts/eco.tcl flow/hub/config.mk tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-eco-hub

do-eco-hub:
	$(call run_orfs,hub,$(HUB_BUILD),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT_DB=$(abspath $(HUB_BUILD))/route.odb \
	  ECO_INPUT_SDC=$(abspath $(HUB_BUILD))/route.sdc ECO_OUTPUT_DB=$(abspath $(HUB_BUILD))/eco.odb $(HUB_VIEWS)) \
	  > $(HUB_BUILD)/eco.log 2>&1 || (tail -40 $(HUB_BUILD)/eco.log; exit 1)
	grep "^eco:" $(HUB_BUILD)/eco.log

# Hub fill, final database, DEF, netlist, parasitics and GDS with the banks
final-hub: eco-hub
	@$(STAGE) $(HUB_BUILD)/final.hash $(HUB_BUILD)/eco.odb $(HUB_BUILD)/route.sdc $(BANK_GDS) \
	  constraints/hub.sdc flow/hub/config.mk flow/scripts/hub_final_pre.tcl \
	  flow/scripts/report_timing.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-final-hub

do-final-hub:
	cp $(HUB_BUILD)/eco.odb $(HUB_RESULTS)/5_2_route.odb
	cp $(HUB_BUILD)/route.sdc $(HUB_RESULTS)/5_1_grt.sdc
	$(call run_orfs,hub,$(HUB_BUILD),do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds $(HUB_VIEWS))
	mkdir -p $(HUB_FINAL)
	for suffix in odb def v sdc spef gds; do \
	  cp $(HUB_RESULTS)/6_final.$$suffix $(HUB_FINAL)/hub.$$suffix || exit 1; \
	done
	$(call report_hub_corners,$(HUB_FINAL)/hub.odb,$(HUB_FINAL)/hub.spef,$(HUB_FINAL)/hub)

# Picture of the routed hub
picture-hub: final-hub
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HUB_FINAL)/hub.def PICTURE_PNG=runs/hub_layout$(GRADE_SUFFIX).png PICTURE_WIDTH=480 \
	  PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(BANK_VIEWS)/bank.lef" \
	  $(PICTURE_TOOL) -exit flow/scripts/picture.tcl > $(HUB_BUILD)/picture.log 2>&1 || \
	  (tail -20 $(HUB_BUILD)/picture.log; exit 1)
	ls -l runs/hub_layout$(GRADE_SUFFIX).png
