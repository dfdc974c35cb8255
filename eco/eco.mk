# Functional ECO on the routed bank

ECO_PATCH       ?=
ECO_BENCH_PATCH ?=
ECO_BUILD       ?= $(GRADE_BUILD)/eco
ECO_SRC          = $(ECO_BUILD)/src
ECO_PATCHES      = $(ECO_PATCH) $(ECO_BENCH_PATCH)
ECO_COPIED       = $(sort $(shell find rtl tb tests models -type f))
ECO_BANK         = $(ECO_BUILD)/bank
ECO_HUB          = $(ECO_BUILD)/hub

.PHONY: functional-eco eco-patches eco-src do-eco-src eco-designs eco-synth-bank eco-diff-bank do-eco-diff-bank eco-bench

# Whole stage, from the patch to the hand-off views
functional-eco: eco-designs eco-handoff
	@echo "functional-eco: change list"
	@grep -E "^(changed sinks|cells|registers|start pins|ties)" $(ECO_BANK)/change.txt | sed 's/^/  /'
	@echo "functional-eco: layout of the bank"
	@grep -m 1 "^before:" $(ECO_BANK)/eco_report.txt | sed 's/^/  /'
	@grep -E "^(after|cells|nets|chains):" $(ECO_BANK)/eco_report.txt | sed 's/^/  /'
	@echo "functional-eco: ECO bank in $(ECO_BANK)/final, top in $(ECO_HUB)/final, hand-off in $(ECO_BUILD)/handoff"
	@echo "functional-eco: next, sign off signoff/bank-eco.toml and signoff/hub-eco.toml"

# Check the patches named on the command line
eco-patches:
	@test -n "$(strip $(ECO_PATCH))" || \
	  { echo "functional-eco: FAIL, no RTL patch (make functional-eco ECO_PATCH=FILE)"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  test -f $$patch || { echo "functional-eco: FAIL, no patch file $$patch"; exit 1; }; \
	done

# Copy the current sources and apply the patches
# Each patch is tried first, so that one which does not apply changes no
# file. A patch that the sources already hold fails as well.
eco-src: eco-patches
	@$(STAGE) $(ECO_BUILD)/src.hash $(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-eco-src

do-eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests models $(ECO_SRC)/
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --dry-run --batch --forward -d $(ECO_SRC) -i $$patch > $(ECO_BUILD)/patch.log 2>&1 || \
	    { sed 's/^/  /' $(ECO_BUILD)/patch.log; echo "eco-src: FAIL, $$patch does not apply to the current sources"; exit 1; }; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) -i $$patch > $(ECO_BUILD)/patch.log 2>&1 || \
	    { sed 's/^/  /' $(ECO_BUILD)/patch.log; exit 1; }; \
	  sed 's/^/  /' $(ECO_BUILD)/patch.log; \
	done

# Design descriptions of the ECO levels, for sign-off
eco-designs: eco-src
	python3 eco/make_designs.py $(ECO_SRC) $(ECO_BUILD)

# Synthesis of the patched bank, with the flow's own settings
eco-synth-bank: eco-src
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) synth-bank BANK_BUILD=$(ECO_BANK) \
	  BANK_RTL="$$(ls $(ECO_SRC)/rtl/bank/*.v | sort | tr '\n' ' ') $$(ls $(ECO_SRC)/rtl/common/*.v | sort | tr '\n' ' ')"

# Start database, its chains and netlist
# The start is the flow's own routed bank unless ECO_START names another
# build folder of it, which is then taken as it stands.
ECO_START        ?= $(BANK_BUILD)
ECO_START_DB     ?= $(ECO_START)/final/bank.odb
ECO_START_CHAINS ?= $(ECO_START)/scan_chains.txt
ECO_START_NETLIST = $(ECO_START)/final/bank.v
ECO_START_TARGET  = $(if $(filter $(BANK_BUILD),$(ECO_START)),final-bank)
ECO_CHANGE       ?= $(ECO_BANK)/change.tcl

# Change list from the start's netlist to the patched bank's
ECO_DIFF_LIBS = $(SLOW_LIBS) $(SYNTH_MACRO_LIBS)

eco-diff-bank: eco-synth-bank $(ECO_START_TARGET)
	@$(STAGE) $(ECO_BANK)/diff.hash $(ECO_START_NETLIST) $(ECO_BANK)/synth/synth.v eco/netlist_diff.py \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-eco-diff-bank

do-eco-diff-bank:
	python3 eco/netlist_diff.py --old $(ECO_START_NETLIST) --new $(ECO_BANK)/synth/synth.v \
	  --liberty $(ECO_DIFF_LIBS) --macro fakeregfile_128x64 \
	  --out $(ECO_BANK)/change.tcl --summary $(ECO_BANK)/change.txt
	grep -E "^(changed sinks|cells|registers|nets|start pins|ties|check)" $(ECO_BANK)/change.txt

# New registers a clock leaf may take, in percent of its own
ECO_LEAF_GROWTH ?= 100

# Repair rounds after routing, and the register files' hold uncertainty
# in the repair (empty: MACRO_HOLD_UNCERTAINTY of the bank's settings)
ECO_REPAIR_ROUNDS          ?= 3
ECO_MACRO_HOLD_UNCERTAINTY ?=

# Threads of every layout run of the change
ECO_THREADS := 4

ECO_LAYOUT_INPUTS = $(ECO_START_DB) $(ECO_START_CHAINS) $(ECO_CHANGE) constraints/bank.sdc \
  eco/eco.mk eco/bank_eco.tcl eco/change_commands.tcl flow/bank/config.mk flow/flow.mk tools/tools.mk

.PHONY: eco-bank-layout eco-bank-views do-eco-bank-layout

# Change, place, route and repair, then fill and write the final files
# The final files come from the flow's own final stage, run on the changed
# database in the change's build folder.
eco-bank-layout: eco-diff-bank
	@$(STAGE) $(ECO_BANK)/layout.hash $(ECO_LAYOUT_INPUTS) \
	  -- $(MAKE) --no-print-directory do-eco-bank-layout FLOW_THREADS=$(ECO_THREADS) THREADS=$(ECO_THREADS)

do-eco-bank-layout:
	rm -rf $(ECO_BANK)/orfs $(ECO_BANK)/final
	mkdir -p $(call orfs_results,bank,$(ECO_BANK))
	$(call run_orfs,bank,$(ECO_BANK),run RUN_SCRIPT=$(PROJECT_ROOT)/eco/bank_eco.tcl \
	  RUN_LOG_NAME_STEM=5_5_eco_change ECO_START_DB=$(abspath $(ECO_START_DB)) \
	  ECO_START_CHAINS=$(abspath $(ECO_START_CHAINS)) ECO_CHANGE=$(abspath $(ECO_CHANGE)) \
	  ECO_SDC=$(PROJECT_ROOT)/constraints/bank.sdc ECO_LEAF_GROWTH=$(ECO_LEAF_GROWTH) \
	  ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	  ECO_MACRO_HOLD_UNCERTAINTY=$(ECO_MACRO_HOLD_UNCERTAINTY) \
	  ECO_OUTPUT_DB=$(abspath $(ECO_BANK))/eco.odb ECO_OUTPUT_SDC=$(abspath $(ECO_BANK))/route.sdc \
	  ECO_CHAINS_OUT=$(abspath $(ECO_BANK))/scan_chains.txt \
	  ECO_REPORT=$(abspath $(ECO_BANK))/eco_report.txt) \
	  > $(ECO_BANK)/eco.log 2>&1 || (tail -40 $(ECO_BANK)/eco.log; exit 1)
	grep "^eco:" $(ECO_BANK)/eco.log
	$(MAKE) --no-print-directory do-final-bank BANK_BUILD=$(ECO_BANK)

# Bank views for the top, a corner a session
eco-bank-views: eco-bank-layout
	@$(STAGE) $(ECO_BANK)/views.hash $(ECO_BANK)/final/bank.odb $(ECO_BANK)/final/bank.spef \
	  constraints/bank.sdc flow/scripts/bank_views.tcl tools/tools.mk \
	  -- $(MAKE) --no-print-directory do-views-bank BANK_BUILD=$(ECO_BANK) THREADS=$(ECO_THREADS)

# Runs of the patched testbench on the patched RTL
eco-bench: eco-src
	cd $(ECO_SRC) && BENCH_BUILD=../bench sh tb/run_bench.sh

# Top carried forward: the start's layout over the ECO bank's views
# Nothing of the top is laid out again. Its DEF is read with the ECO bank's
# abstract and written back, which changes only the file's first comment
# line, and the GDS merge runs with the ECO bank's GDS.
ECO_BANK_VIEWS = $(abspath $(ECO_BANK))/views
ECO_BANK_GDS   = $(abspath $(ECO_BANK))/final/bank.gds
ECO_HUB_VIEWS  = BANK_VIEWS=$(ECO_BANK_VIEWS) BANK_GDS=$(ECO_BANK_GDS) SCAN_BLOCK_CHAINS=$(abspath $(ECO_BANK))/scan_chains.txt
ECO_HUB_RESULTS = $(call orfs_results,hub,$(ECO_HUB))
ECO_RELINK_LEFS = $(ASAP7_TECH_LEF) $(foreach vt,L SL R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO_BANK)/views/bank.lef

.PHONY: eco-hub-forward do-eco-hub-forward

eco-hub-forward: eco-bank-views final-hub
	@$(STAGE) $(ECO_HUB)/forward.hash $(addprefix $(HUB_FINAL)/hub.,odb def v sdc spef) \
	  $(ECO_BANK)/final/bank.gds $(ECO_BANK)/views/bank.lef flow/hub/config.mk eco/eco.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-eco-hub-forward

do-eco-hub-forward:
	rm -rf $(ECO_HUB)
	mkdir -p $(ECO_HUB)/final $(ECO_HUB_RESULTS) $(ECO_HUB)/orfs/logs/asap7/hub/base
	for suffix in v sdc spef; do \
	  cp $(HUB_FINAL)/hub.$$suffix $(ECO_HUB)/final/hub.$$suffix || exit 1; \
	done
	RELINK_LEFS="$(ECO_RELINK_LEFS)" RELINK_START_DEF=$(HUB_FINAL)/hub.def \
	  RELINK_DEF=$(ECO_HUB)/final/hub.def RELINK_DB=$(ECO_HUB)/final/hub.odb \
	  $(call run_layout_script,eco/hub_relink.tcl,$(ECO_HUB)/relink.log)
	grep "^relink:" $(ECO_HUB)/relink.log
	cp $(ECO_HUB)/final/hub.def $(ECO_HUB_RESULTS)/6_final.def
	$(call run_orfs,hub,$(ECO_HUB),do-gds $(ECO_HUB_VIEWS)) > $(ECO_HUB)/gds.log 2>&1 || (tail -30 $(ECO_HUB)/gds.log; exit 1)
	cp $(ECO_HUB_RESULTS)/6_final.gds $(ECO_HUB)/final/hub.gds
	ls -l $(ECO_HUB)/final/hub.gds
	python3 eco/hub_chains.py $(HUB_BUILD)/scan_chains.txt $(ECO_BANK)/scan_chains.txt $(ECO_HUB)/scan_chains.txt

# Hand-off views of the ECO bank and the carried-forward top
# They go to a folder of their own, beside those of the release.
.PHONY: eco-handoff

eco-handoff: eco-hub-forward
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-handoff BANK_BUILD=$(ECO_BANK) HUB_BUILD=$(ECO_HUB) \
	  HANDOFF_DIR=$(ECO_BUILD)/handoff

# Measurements of the ECO levels, from their sign-off outputs
# The top's own layout is the start's, so only the bank's files change.
ECO_MEASURE = BANK_BUILD=$(ECO_BANK) FLAT_BANK_OUT=$(SIGNOFF_OUT)/bank-eco FLAT_HUB_OUT=$(SIGNOFF_OUT)/hub-eco \
  MEASURE_OUT=$(GRADE_BUILD)/measure-eco
ECO_NETLISTS = BANK_FINAL_NETLIST=$(ECO_BANK)/final/bank.v BANK_EXPORT_NETLIST=$(SIGNOFF_OUT)/bank-eco/layout/final.v \
  BANK_CHAIN_FILE=$(ECO_BANK)/scan_chains.txt HUB_CHAIN_FILE=$(ECO_HUB)/scan_chains.txt REGFILE_MODEL=$(ECO_SRC)/models/fakeregfile_128x64.v \
  NETLIST_SIM_BUILD=$(GRADE_BUILD)/netlist-sim-eco

.PHONY: eco-measure eco-segment-table eco-scan-shift eco-netlist-x picture-bank-eco

eco-measure:
	$(MAKE) --no-print-directory measure-hub $(ECO_MEASURE)

eco-segment-table:
	$(MAKE) --no-print-directory segment-table $(ECO_MEASURE) FLAT_RUN="the start's top, carried forward, with the ECO bank"

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift $(ECO_NETLISTS)

eco-netlist-x:
	$(MAKE) --no-print-directory netlist-x $(ECO_NETLISTS)

# Picture of the bank after the ECO
picture-bank-eco: eco-bank-layout
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BANK)/final/bank.def PICTURE_PNG=$(ECO_BANK)/layout.png \
	  PICTURE_WIDTH=240 PICTURE_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef" \
	  $(PICTURE_TOOL) -exit flow/scripts/picture.tcl > $(ECO_BANK)/picture.log 2>&1 || \
	  (tail -20 $(ECO_BANK)/picture.log; exit 1)
	ls -l $(ECO_BANK)/layout.png
