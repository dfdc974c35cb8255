# Release 1.2 ECO on the release 1.1 layouts

ECO_BUILD   ?= build/eco
ECO_SRC      = $(ECO_BUILD)/src
ECO_PATCHES  = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED   = $(sort $(shell find rtl tb tests/cases models -type f))
ECO_BANK     = $(ECO_BUILD)/bank
ECO_HUB      = $(ECO_BUILD)/hub

.PHONY: eco-src eco-designs eco-start eco-synth-bank eco-diff-bank eco-bench

# Copy the frozen sources and apply the patches
eco-src:
	@$(STAGE) $(ECO_BUILD)/src.hash $(ECO_PATCHES) $(ECO_COPIED) eco/eco.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-eco-src

do-eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests models $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done

# Design descriptions of the ECO levels, from the patched run list
eco-designs: eco-src
	python3 eco/make_designs.py $(ECO_SRC)

# Check the rebuilt start against the release 1.1 databases
# The digests cover the databases, netlists, parasitics, views and chain
# lists. The GDS files carry the time they were written, so they are left out.
eco-start: final-bank views-bank final-hub
	@mkdir -p $(ECO_BUILD)
	@cd build && sha256sum --check --strict $(CURDIR)/eco/start.sha256 > $(CURDIR)/$(ECO_BUILD)/start.check 2>&1; \
	  status=$$?; sed 's/^/eco-start: /' $(CURDIR)/$(ECO_BUILD)/start.check; \
	  if [ $$status -ne 0 ]; then echo "eco-start: the start differs from release 1.1"; exit 1; fi
	@echo "eco-start: the start equals release 1.1"

# Synthesis of the patched bank, with the flow's own settings
eco-synth-bank: eco-src
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) synth-bank BANK_BUILD=$(ECO_BANK) \
	  BANK_RTL="$$(ls $(ECO_SRC)/rtl/bank/*.v | sort | tr '\n' ' ') $$(ls $(ECO_SRC)/rtl/common/*.v | sort | tr '\n' ' ')"

# Change list from the start's netlist to the patched bank's
ECO_DIFF_LIBS = $(SLOW_LIBS) $(SYNTH_MACRO_LIBS)

eco-diff-bank: eco-synth-bank eco-start
	@$(STAGE) $(ECO_BANK)/diff.hash $(BANK_FINAL)/bank.v $(ECO_BANK)/synth/synth.v eco/netlist_diff.py \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-eco-diff-bank

do-eco-diff-bank:
	python3 eco/netlist_diff.py --old $(BANK_FINAL)/bank.v --new $(ECO_BANK)/synth/synth.v \
	  --liberty $(ECO_DIFF_LIBS) --macro fakeregfile_128x64 \
	  --out $(ECO_BANK)/change.tcl --summary $(ECO_BANK)/change.txt
	grep -E "^(changed sinks|cells|nets|start pins|ties|check)" $(ECO_BANK)/change.txt

# Released and new runs of the patched testbench on the patched RTL
eco-bench: eco-src
	cd $(ECO_SRC) && BENCH_BUILD=../bench sh tb/run_bench.sh

# Top carried forward: the start's database, with the ECO bank's GDS merged in
# Nothing of the top is laid out again. Only the GDS merge runs, with the
# ECO bank's views and GDS in place of the start's.
ECO_BANK_VIEWS = $(abspath $(ECO_BANK))/views
ECO_BANK_GDS   = $(abspath $(ECO_BANK))/final/bank.gds
ECO_HUB_VIEWS  = BANK_VIEWS=$(ECO_BANK_VIEWS) BANK_GDS=$(ECO_BANK_GDS) SCAN_BLOCK_CHAINS=$(abspath $(ECO_BANK))/scan_chains.txt
ECO_HUB_RESULTS = $(call orfs_results,hub,$(ECO_HUB))

.PHONY: eco-hub-forward

eco-hub-forward: final-hub
	@$(STAGE) $(ECO_HUB)/forward.hash $(addprefix $(HUB_FINAL)/hub.,odb def v sdc spef) \
	  $(ECO_BANK)/final/bank.gds $(ECO_BANK)/views/bank.lef flow/hub/config.mk eco/eco.mk \
	  -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-eco-hub-forward

do-eco-hub-forward:
	rm -rf $(ECO_HUB)
	mkdir -p $(ECO_HUB)/final $(ECO_HUB_RESULTS) $(ECO_HUB)/orfs/logs/asap7/hub/base
	for suffix in odb def v sdc spef; do \
	  cp $(HUB_FINAL)/hub.$$suffix $(ECO_HUB)/final/hub.$$suffix || exit 1; \
	done
	cp $(HUB_FINAL)/hub.def $(ECO_HUB_RESULTS)/6_final.def
	$(call run_orfs,hub,$(ECO_HUB),do-gds $(ECO_HUB_VIEWS)) > $(ECO_HUB)/gds.log 2>&1 || (tail -30 $(ECO_HUB)/gds.log; exit 1)
	cp $(ECO_HUB_RESULTS)/6_final.gds $(ECO_HUB)/final/hub.gds
	ls -l $(ECO_HUB)/final/hub.gds
