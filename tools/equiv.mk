# Equivalence checks against the RTL

# Cap the checker at 8 threads whatever the flow runs with
EQUIV_THREADS := $(shell if [ $(THREADS) -gt 8 ]; then echo 8; else echo $(THREADS); fi)
EQUIV_WALL_S  ?= 600
EQUIV_LIBS     = $(BANK_LIBS)
BANK_EQUIV     = $(BANK_BUILD)/equiv
HUB_EQUIV      = $(HUB_BUILD)/equiv
comma         := ,

.PHONY: equiv-bank do-equiv-bank equiv-hub do-equiv-hub

# Write the reference of one level from its RTL
# $(1) top, $(2) check folder, $(3) sources, $(4) black boxes
define write_reference
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(4)) \
	  $(addprefix -I ,$(sort $(dir $(3)))) --findings $(2)/findings.txt -o $(2)/in/ref.v $(3) \
	  > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	@echo "equiv-$(1): reference findings by kind"
	@awk '{print $$1}' $(2)/findings.txt | sort | uniq -c
endef

# Write the job of one level
# $(1) top, $(2) check folder, $(3) golden_x, $(4) held inputs as name: value
# The job, netlist, reference and stages lie in in/, one folder below the one
# that the checker runs in, because it refuses inputs in its own folder.
define write_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/$(1).v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files:"; \
	  printf "  - '%s'\n" $(EQUIV_LIBS); \
	  echo "mode: replace"; \
	  echo "golden_x: $(3)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  $(if $(4),echo "constants: {$(4)}";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(2)/in/$(1).yaml
	@echo "equiv-$(1): wrote $(2)/in/$(1).yaml ($(EQUIV_THREADS) threads, at most $(EQUIV_WALL_S) s)"
endef

# Run the job of one level in the real folder
# Only exit 0 is a proof. Exit 2 (no answer within the budget) fails as well,
# and the outer time-out catches a run that overshoots its own budget.
define run_equiv
	@test -f $(2)/in/$(1).yaml || (echo "equiv-$(1): FAIL, no job in $(2)/in"; exit 1)
	@echo "equiv-$(1): proving $(2)/in/$(1).v against the RTL"
	@folder=$$(readlink -f $(2)); start=$$(date +%s); \
	  budget=$$(sed -n 's/^budget_wall_s: //p' $(2)/in/$(1).yaml); \
	  (cd "$$folder" && timeout $$(($${budget:-$(EQUIV_WALL_S)} + 120)) $(EQUIV_TOOL) --config in/$(1).yaml) \
	    > $(2)/eqcheck.out 2>&1; status=$$?; \
	  grep -E "Verdict|difference" $(2)/eqcheck.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	  if [ $$status -eq 0 ]; then \
	    echo "equiv-$(1): PASS in $$(($$(date +%s) - start)) s"; \
	  else \
	    echo "equiv-$(1): FAIL, exit $$status after $$(($$(date +%s) - start)) s (see $(2)/eqcheck.out)"; \
	    exit 1; \
	  fi
endef

# Placed bank
# Scan flops and chains are in place by now, so the job holds scan_en low.
# The scan outputs stay compared, since the stitch gates them with scan_en.
equiv-bank: place-bank
	rm -rf $(BANK_EQUIV)
	mkdir -p $(BANK_EQUIV)/in
	LEVEL_DB=$(BANK_BUILD)/place.odb LEVEL_NETLIST=$(BANK_EQUIV)/in/bank.v \
	  $(call run_layout_script,flow/scripts/write_netlist.tcl,$(BANK_EQUIV)/write_netlist.log)
	$(call write_reference,bank,$(BANK_EQUIV),$(BANK_RTL),)
	cp -r $(BANK_BUILD)/synth/stages $(BANK_EQUIV)/in/stages
	$(call write_job,bank,$(BANK_EQUIV),free,scan_en: 0$(comma) test_mode: 0)
	$(call run_equiv,bank,$(BANK_EQUIV))

do-equiv-bank:
	$(call run_equiv,bank,$(BANK_EQUIV))

# Synthesized hub, the banks as black boxes
# The RTL leaves some values open, which the reference writes as x, so the
# job lets an x of the RTL stand for any value.
equiv-hub: synth-hub
	rm -rf $(HUB_EQUIV)
	mkdir -p $(HUB_EQUIV)/in
	cp $(HUB_BUILD)/synth/synth.v $(HUB_EQUIV)/in/hub.v
	$(call write_reference,hub,$(HUB_EQUIV),$(HUB_RTL),bank)
	cp -r $(HUB_BUILD)/synth/stages $(HUB_EQUIV)/in/stages
	$(call write_job,hub,$(HUB_EQUIV),dont_care,)
	$(call run_equiv,hub,$(HUB_EQUIV))

do-equiv-hub:
	$(call run_equiv,hub,$(HUB_EQUIV))

# Bank after a functional ECO, against the patched RTL
# The hints are the patched RTL's own synthesis stages, from which the ECO's
# new cells were copied.
ECO_BANK_EQUIV = $(ECO_BANK)/equiv

.PHONY: equiv-bank-eco

equiv-bank-eco: eco-bank-layout
	rm -rf $(ECO_BANK_EQUIV)
	mkdir -p $(ECO_BANK_EQUIV)/in
	cp $(ECO_BANK)/final/bank.v $(ECO_BANK_EQUIV)/in/bank.v
	$(call write_reference,bank,$(ECO_BANK_EQUIV),$(sort $(wildcard $(ECO_SRC)/rtl/bank/*.v)) $(sort $(wildcard $(ECO_SRC)/rtl/common/*.v)),)
	cp -r $(ECO_BANK)/synth/stages $(ECO_BANK_EQUIV)/in/stages
	$(call write_job,bank,$(ECO_BANK_EQUIV),free,scan_en: 0$(comma) test_mode: 0)
	$(call run_equiv,bank,$(ECO_BANK_EQUIV))

# Bank synthesis against another synthesis of the bank
# OTHER_BANK_SYNTH names the other netlist, for example one written from an
# earlier release's sources. The other netlist takes the reference's place.
OTHER_BANK_SYNTH ?=
SYNTH_BANK_EQUIV = $(BANK_BUILD)/equiv-synth

.PHONY: equiv-synth-bank

equiv-synth-bank: synth-bank
	@test -f "$(OTHER_BANK_SYNTH)" || (echo "equiv-synth-bank: FAIL, OTHER_BANK_SYNTH names no file"; exit 1)
	rm -rf $(SYNTH_BANK_EQUIV)
	mkdir -p $(SYNTH_BANK_EQUIV)/in
	cp $(BANK_BUILD)/synth/synth.v $(SYNTH_BANK_EQUIV)/in/bank.v
	cp $(OTHER_BANK_SYNTH) $(SYNTH_BANK_EQUIV)/in/ref.v
	: > $(SYNTH_BANK_EQUIV)/in/ref.v.boxes
	cp -r $(BANK_BUILD)/synth/stages $(SYNTH_BANK_EQUIV)/in/stages
	$(call write_job,bank,$(SYNTH_BANK_EQUIV),free,)
	$(call run_equiv,bank,$(SYNTH_BANK_EQUIV))
