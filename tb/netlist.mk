# Netlist simulations: scan shift and unknowns after reset

NETLIST_SIM_BUILD   ?= $(GRADE_BUILD)/netlist-sim
NETLIST_SIM_TIMEOUT ?= 1800
BANK_FINAL_NETLIST  ?= $(GRADE_BUILD)/bank/final/bank.v
HUB_FINAL_NETLIST   ?= $(GRADE_BUILD)/hub/final/hub.v
BANK_EXPORT_NETLIST ?= $(GRADE_BUILD)/signoff/bank/layout/final.v
BANK_CHAIN_FILE     ?= $(GRADE_BUILD)/bank/scan_chains.txt
HUB_CHAIN_FILE      ?= $(GRADE_BUILD)/hub/scan_chains.txt
REGFILE_MODEL       ?= models/fakeregfile_128x64.v
CELL_MODEL_DIR      ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS         ?= $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

SCAN_SHIFT_TB = tb/scan_shifter.sv tb/scan_shift_tb.sv
NETLIST_X_TB  = tb/netlist_x_tb.sv

.PHONY: scan-shift netlist-x

# Simulate one level
# $(1) folder, $(2) level, $(3) testbench top, $(4) chain file or -, $(5) block chain file or -,
# $(6) the level's netlist, $(7) other netlists and the testbench
define netlist_level
	@echo "$(2): preparing in $(1)"
	@CELL_MODELS="$(CELL_MODELS)" REGFILE_MODEL="$(REGFILE_MODEL)" \
	  sh tb/netlist_prepare.sh $(1) $(2) $(4) $(5) $(6) $(7)
	@if [ ! -e $(1)/problem ]; then \
	  echo "$(2): simulating $(3), log in $(1)/sim.log"; \
	  start=$$(date +%s%N); \
	  $(call run_netlist_sim,$(3),$(1)/files.f,+level=$(2) $$(cat $(1)/plusargs),$(1)/sim.log,$(NETLIST_SIM_TIMEOUT)); \
	  echo $$? > $(1)/sim.status; \
	  echo $$(( ($$(date +%s%N) - start) / 1000000 )) | awk '{printf "%.1f\n", $$1 / 1000}' > $(1)/seconds; \
	  grep -E "^[0-9]+ ns: |^chain [0-9]+, cycle" $(1)/sim.log | sed 's/^/  /' | tail -12; \
	fi
endef

# Shift a stream through every chain
scan-shift:
	$(call netlist_level,$(NETLIST_SIM_BUILD)/scan-bank,bank,bank_scan_tb,$(BANK_CHAIN_FILE),-,$(BANK_FINAL_NETLIST),$(SCAN_SHIFT_TB))
	$(call netlist_level,$(NETLIST_SIM_BUILD)/scan-bank-export,bank-export,bank_scan_tb,$(BANK_CHAIN_FILE),-,$(BANK_EXPORT_NETLIST),$(SCAN_SHIFT_TB))
	$(call netlist_level,$(NETLIST_SIM_BUILD)/scan-hub,hub,hub_scan_tb,$(HUB_CHAIN_FILE),$(BANK_CHAIN_FILE),$(HUB_FINAL_NETLIST),$(BANK_FINAL_NETLIST) $(SCAN_SHIFT_TB))
	@sh tb/netlist_verdicts.sh $(addprefix $(NETLIST_SIM_BUILD)/scan-,bank bank-export hub)

# Look for unknown control outputs after reset
netlist-x:
	$(call netlist_level,$(NETLIST_SIM_BUILD)/x-bank,bank,bank_x_tb,-,-,$(BANK_FINAL_NETLIST),$(NETLIST_X_TB))
	$(call netlist_level,$(NETLIST_SIM_BUILD)/x-bank-export,bank-export,bank_x_tb,-,-,$(BANK_EXPORT_NETLIST),$(NETLIST_X_TB))
	$(call netlist_level,$(NETLIST_SIM_BUILD)/x-hub,hub,hub_x_tb,-,-,$(HUB_FINAL_NETLIST),$(BANK_FINAL_NETLIST) $(NETLIST_X_TB))
	@sh tb/netlist_verdicts.sh $(addprefix $(NETLIST_SIM_BUILD)/x-,bank bank-export hub)
