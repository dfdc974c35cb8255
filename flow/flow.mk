# Layout flow of the bank and the hub

ifndef PROJECT_ROOT
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
FLOW_MAKEFILE := $(firstword $(MAKEFILE_LIST))
ifndef run_synthesis
include $(PROJECT_ROOT)/tools/tools.mk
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
BANK_BUILD ?= build/bank
HUB_BUILD  ?= build/hub
STAGE       = flow/stage.sh

# Run the stock flow on one level
# $(1) level, $(2) build folder, $(3) targets
define run_orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(abspath $(2))/orfs PROJECT_ROOT=$(PROJECT_ROOT) \
	  SYNTH_NETLIST=$(abspath $(2))/synth/synth.v LEVEL_BUILD=$(abspath $(2)) \
	  OPENROAD_EXE=$(PNR_TOOL_EXE) NUM_CORES=$(THREADS) \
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
.PHONY: check-place-bank check-floorplan-bank check-place-hub

# Synthesis
synth-bank:
	@test -n "$(filter %/bank.v %/bank.sv,$(BANK_RTL))" || (echo "synth-bank: no bank.v among the sources"; exit 1)
	@$(STAGE) $(BANK_BUILD)/synth.hash $(BANK_RTL) constraints/bank.sdc tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-synth-bank

do-synth-bank:
	$(call run_synthesis,bank,$(BANK_BUILD)/synth,$(BANK_RTL),,constraints/bank.sdc)

synth-hub:
	@test -n "$(filter %/hub.v %/hub.sv,$(HUB_RTL))" || (echo "synth-hub: no hub.v among the sources"; exit 1)
	@$(STAGE) $(HUB_BUILD)/synth.hash $(HUB_RTL) constraints/hub.sdc tools/synth.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-synth-hub

do-synth-hub:
	$(call run_synthesis,hub,$(HUB_BUILD)/synth,$(HUB_RTL),bank,constraints/hub.sdc)

# Bank floorplan, macros, taps and grid
BANK_FLOORPLAN_INPUTS = constraints/bank.sdc flow/bank/config.mk flow/scripts/bank_outline.tcl \
  flow/scripts/bank_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/bank_pdn.tcl tools/tools.mk

floorplan-bank: synth-bank
	@$(STAGE) $(BANK_BUILD)/floorplan.hash $(BANK_BUILD)/synth/synth.v $(BANK_FLOORPLAN_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-floorplan-bank

do-floorplan-bank:
	rm -rf $(BANK_BUILD)/orfs
	mkdir -p $(call orfs_results,bank,$(BANK_BUILD))
	cp $(BANK_BUILD)/synth/synth.v $(call orfs_results,bank,$(BANK_BUILD))/1_2_yosys.v
	cp constraints/bank.sdc $(call orfs_results,bank,$(BANK_BUILD))/1_2_yosys.sdc
	$(call run_orfs,bank,$(BANK_BUILD),do-1_synth do-floorplan)
	cp $(call orfs_results,bank,$(BANK_BUILD))/2_floorplan.odb $(BANK_BUILD)/floorplan.odb

# Bank placement
place-bank: floorplan-bank
	@$(STAGE) $(BANK_BUILD)/place.hash $(BANK_BUILD)/floorplan.odb flow/bank/config.mk tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-place-bank

do-place-bank:
	$(call run_orfs,bank,$(BANK_BUILD),do-place)
	cp $(call orfs_results,bank,$(BANK_BUILD))/3_place.odb $(BANK_BUILD)/place.odb
	cp $(call orfs_results,bank,$(BANK_BUILD))/3_place.sdc $(BANK_BUILD)/place.sdc
	LEVEL_DB=$(BANK_BUILD)/place.odb LEVEL_DEF=$(BANK_BUILD)/place.def \
	  $(call run_layout_script,flow/scripts/write_def.tcl,$(BANK_BUILD)/write_def.log)
	$(call report_timing,$(BANK_BUILD)/place.odb,constraints/bank.sdc,$(BANK_LIBS),$(BANK_BUILD)/place)

# Slow-corner views for checks of a saved database
SLOW_LIBS = $(foreach vt,LVT SLVT,$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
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

# Bank views for the hub: slow corner, from the placed bank
abstract-bank: place-bank
	@$(STAGE) $(BANK_BUILD)/abstract.hash $(BANK_BUILD)/place.odb constraints/bank.sdc \
	  flow/scripts/bank_abstract.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-abstract-bank

do-abstract-bank:
	LEVEL_VIEWS=1 SIGNOFF_MODE=flow REPORT_DB=$(BANK_BUILD)/place.odb REPORT_SDC=constraints/bank.sdc \
	  REPORT_LIBS="$(BANK_LIBS)" PLATFORM_DIR=$(ASAP7_DIR) \
	  VIEW_LIB=$(abspath $(BANK_BUILD))/bank.lib VIEW_LEF=$(abspath $(BANK_BUILD))/bank.lef \
	  $(call run_layout_script,flow/scripts/bank_abstract.tcl,$(BANK_BUILD)/abstract.log)

# Hub floorplan, banks, taps and grid
HUB_FLOORPLAN_INPUTS = constraints/hub.sdc flow/hub/config.mk flow/scripts/hub_outline.tcl \
  flow/scripts/hub_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/hub_pdn.tcl tools/tools.mk

floorplan-hub: synth-hub abstract-bank
	@$(STAGE) $(HUB_BUILD)/floorplan.hash $(HUB_BUILD)/synth/synth.v $(BANK_BUILD)/bank.lef \
	  $(BANK_BUILD)/bank.lib $(HUB_FLOORPLAN_INPUTS) \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-floorplan-hub

do-floorplan-hub:
	rm -rf $(HUB_BUILD)/orfs
	mkdir -p $(call orfs_results,hub,$(HUB_BUILD))
	cp $(HUB_BUILD)/synth/synth.v $(call orfs_results,hub,$(HUB_BUILD))/1_2_yosys.v
	cp constraints/hub.sdc $(call orfs_results,hub,$(HUB_BUILD))/1_2_yosys.sdc
	$(call run_orfs,hub,$(HUB_BUILD),do-1_synth do-floorplan BANK_VIEWS=$(abspath $(BANK_BUILD)))
	cp $(call orfs_results,hub,$(HUB_BUILD))/2_floorplan.odb $(HUB_BUILD)/floorplan.odb

# Hub placement
place-hub: floorplan-hub
	@$(STAGE) $(HUB_BUILD)/place.hash $(HUB_BUILD)/floorplan.odb flow/hub/config.mk tools/tools.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-place-hub

do-place-hub:
	$(call run_orfs,hub,$(HUB_BUILD),do-place BANK_VIEWS=$(abspath $(BANK_BUILD)))
	cp $(call orfs_results,hub,$(HUB_BUILD))/3_place.odb $(HUB_BUILD)/place.odb
	cp $(call orfs_results,hub,$(HUB_BUILD))/3_place.sdc $(HUB_BUILD)/place.sdc
	LEVEL_DB=$(HUB_BUILD)/place.odb LEVEL_DEF=$(HUB_BUILD)/place.def \
	  $(call run_layout_script,flow/scripts/write_def.tcl,$(HUB_BUILD)/write_def.log)
	$(call report_timing,$(HUB_BUILD)/place.odb,constraints/hub.sdc,$(SLOW_LIBS) $(abspath $(BANK_BUILD))/bank.lib,$(HUB_BUILD)/place)

check-place-hub: place-hub
	$(call check_placed,hub,$(HUB_BUILD),$(SLOW_LIBS) $(abspath $(BANK_BUILD))/bank.lib,R0 MX)
