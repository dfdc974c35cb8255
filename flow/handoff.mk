# Hand-off views of both levels

HANDOFF_DIR  ?= $(GRADE_BUILD)/handoff
HANDOFF_BANK  = $(HANDOFF_DIR)/bank
HANDOFF_HUB   = $(HANDOFF_DIR)/hub
HANDOFF_LOGS  = $(HANDOFF_DIR)/logs
HANDOFF_RCX   = $(ASAP7_DIR)/rcx_patterns.rules

# Corners and modes of each level
HANDOFF_BANK_CORNERS = SS TT FF
HANDOFF_HUB_CORNERS  = SS FF
HANDOFF_MODES        = func shift
lowercase = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))

# Files of each level
HANDOFF_BANK_FILES = bank.gds bank.lef bank.v $(foreach mode,$(HANDOFF_MODES),bank.$(mode).sdc) \
  $(foreach corner,$(call lowercase,$(HANDOFF_BANK_CORNERS)),bank_$(corner).lib bank_$(corner).spef)
HANDOFF_HUB_FILES  = hub.gds hub.lef hub.v $(foreach mode,$(HANDOFF_MODES),hub.$(mode).sdc) \
  $(foreach corner,$(call lowercase,$(HANDOFF_HUB_CORNERS)),hub_$(corner).lib hub_$(corner).spef)

# What the abstracts and layouts must show
# The bank faces the spine with its south edge. The top has its mesh ports
# on the west edge, the ring and the core clock on the south edge, and the
# clock within reach of the southeast corner.
HANDOFF_BANK_PIN_EDGES     = south
HANDOFF_BANK_SUPPLY_LAYERS = M5
HANDOFF_BANK_OBS_LAYERS    = M1 M2 M3 M4 M5
HANDOFF_HUB_PIN_EDGES      = west south
HANDOFF_HUB_SUPPLY_LAYERS  = M8 M9
HANDOFF_HUB_OBS_LAYERS     = M1 M2 M3 M4 M5 M6 M7
HANDOFF_HUB_CORNER_PINS    = core_clk:southeast
HANDOFF_HUB_BLOCKS         = bank:8
HANDOFF_HUB_CORNER_REACH   = 10.0

.PHONY: handoff do-handoff handoff-bank handoff-hub handoff-bank-copy handoff-hub-copy handoff-hub-abstract

# Hand-off from the routed layouts, which are rebuilt first where their
# sources changed
handoff: final-bank views-bank final-hub
	@$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) do-handoff

# Hand-off from the routed layouts as they stand
do-handoff: handoff-bank handoff-hub
	@echo "handoff: writing $(HANDOFF_DIR)/MANIFEST.txt"
	@cd $(HANDOFF_DIR) && \
	  for file in $(addprefix bank/,$(HANDOFF_BANK_FILES)) $(addprefix hub/,$(HANDOFF_HUB_FILES)); do \
	    if [ -f $$file ]; then \
	      printf '%-20s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -d' ' -f1); \
	    else \
	      printf '%-20s %12s  %s\n' $$file missing -; \
	    fi; \
	  done > MANIFEST.txt
	@HANDOFF_BANK_PIN_EDGES="$(HANDOFF_BANK_PIN_EDGES)" HANDOFF_BANK_SUPPLY_LAYERS="$(HANDOFF_BANK_SUPPLY_LAYERS)" \
	  HANDOFF_BANK_OBS_LAYERS="$(HANDOFF_BANK_OBS_LAYERS)" HANDOFF_HUB_PIN_EDGES="$(HANDOFF_HUB_PIN_EDGES)" \
	  HANDOFF_HUB_SUPPLY_LAYERS="$(HANDOFF_HUB_SUPPLY_LAYERS)" HANDOFF_HUB_OBS_LAYERS="$(HANDOFF_HUB_OBS_LAYERS)" \
	  HANDOFF_HUB_CORNER_PINS="$(HANDOFF_HUB_CORNER_PINS)" HANDOFF_HUB_BLOCKS="$(HANDOFF_HUB_BLOCKS)" \
	  HANDOFF_HUB_CORNER_REACH=$(HANDOFF_HUB_CORNER_REACH) \
	  tclsh flow/scripts/handoff_check.tcl $(HANDOFF_DIR) bank "$(HANDOFF_BANK_FILES)" hub "$(HANDOFF_HUB_FILES)"

# Run a stage again where its inputs changed or an output is missing or empty
# $(1) stamp, $(2) outputs, $(3) inputs, $(4) target that writes the outputs
define handoff_stage
	@for output in $(2); do [ -s $$output ] || rm -f $(1); done
	@$(STAGE) $(1) $(3) -- $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $(GRADE_SETTINGS) $(4)
endef

# Extract one corner and write its timing model
# $(1) level, $(2) corner, $(3) database, $(4) libraries, $(5) folder
define handoff_corner
	mkdir -p $(5) $(HANDOFF_LOGS)
	LEVEL_VIEWS=1 SIGNOFF_MODE=flow HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(4)" HANDOFF_DB=$(3) \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_RCX_RULES=$(HANDOFF_RCX) \
	  HANDOFF_SPEF=$(5)/$(1)_$(call lowercase,$(2)).spef HANDOFF_LIB=$(5)/$(1)_$(call lowercase,$(2)).lib \
	  $(call run_layout_script,flow/scripts/handoff_corner.tcl,$(HANDOFF_LOGS)/$(1)_$(2).log)
	grep "^handoff:" $(HANDOFF_LOGS)/$(1)_$(2).log
endef

# Write the constraints of one mode, read at the slow corner
# $(1) level, $(2) mode, $(3) database, $(4) libraries, $(5) folder
define handoff_mode
	mkdir -p $(5) $(HANDOFF_LOGS)
	SIGNOFF_MODE=$(2) HANDOFF_LIBS="$(4)" HANDOFF_DB=$(3) HANDOFF_SPEF=$(5)/$(1)_ss.spef \
	  HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUT=$(5)/$(1).$(2).sdc \
	  $(call run_layout_script,flow/scripts/handoff_sdc.tcl,$(HANDOFF_LOGS)/$(1)_$(2).log)
	grep "^handoff:" $(HANDOFF_LOGS)/$(1)_$(2).log
endef

# Bank: layout, abstract and netlist as the flow left them
# The views stage's abstract already has the pins on the spine edge, the M5
# supply pins and obstructions on M1 to M5. The netlist leaves out fill, tap
# and decap cells.
HANDOFF_BANK_COPY_INPUTS = $(BANK_FINAL)/bank.gds $(BANK_FINAL)/bank.v $(BANK_VIEWS)/bank.lef

handoff-bank: handoff-bank-copy $(addprefix handoff-bank-corner-,$(HANDOFF_BANK_CORNERS)) \
  $(addprefix handoff-bank-mode-,$(HANDOFF_MODES))

handoff-bank-copy:
	$(call handoff_stage,$(HANDOFF_LOGS)/bank_copy.hash,$(addprefix $(HANDOFF_BANK)/,bank.gds bank.lef bank.v),$(HANDOFF_BANK_COPY_INPUTS),do-handoff-bank-copy)

do-handoff-bank-copy:
	mkdir -p $(HANDOFF_BANK)
	cp $(HANDOFF_BANK_COPY_INPUTS) $(HANDOFF_BANK)/

# Bank: parasitics and timing model, a session for each corner
HANDOFF_BANK_CORNER_INPUTS = $(BANK_FINAL)/bank.odb constraints/bank.sdc flow/scripts/handoff_corner.tcl tools/tools.mk

handoff-bank-corner-%:
	$(call handoff_stage,$(HANDOFF_LOGS)/bank_$*.hash,$(addprefix $(HANDOFF_BANK)/bank_$(call lowercase,$*).,lib spef),$(HANDOFF_BANK_CORNER_INPUTS),do-handoff-bank-corner-$*)

do-handoff-bank-corner-%:
	$(call handoff_corner,bank,$*,$(BANK_FINAL)/bank.odb,$(call corner_libs,$*) $(SYNTH_MACRO_LIBS),$(HANDOFF_BANK))

# Bank: constraints of each mode
HANDOFF_BANK_MODE_INPUTS = $(BANK_FINAL)/bank.odb $(HANDOFF_BANK)/bank_ss.spef constraints/bank.sdc \
  flow/scripts/handoff_sdc.tcl tools/tools.mk

handoff-bank-mode-%: handoff-bank-corner-SS
	$(call handoff_stage,$(HANDOFF_LOGS)/bank_$*.hash,$(HANDOFF_BANK)/bank.$*.sdc,$(HANDOFF_BANK_MODE_INPUTS),do-handoff-bank-mode-$*)

do-handoff-bank-mode-%:
	$(call handoff_mode,bank,$*,$(BANK_FINAL)/bank.odb,$(BANK_LIBS),$(HANDOFF_BANK))

# Hub: merged layout with the eight banks, and the netlist with their instances
HANDOFF_HUB_COPY_INPUTS = $(HUB_FINAL)/hub.gds $(HUB_FINAL)/hub.v

handoff-hub: handoff-hub-copy handoff-hub-abstract $(addprefix handoff-hub-corner-,$(HANDOFF_HUB_CORNERS)) \
  $(addprefix handoff-hub-mode-,$(HANDOFF_MODES))

handoff-hub-copy:
	$(call handoff_stage,$(HANDOFF_LOGS)/hub_copy.hash,$(addprefix $(HANDOFF_HUB)/,hub.gds hub.v),$(HANDOFF_HUB_COPY_INPUTS),do-handoff-hub-copy)

do-handoff-hub-copy:
	mkdir -p $(HANDOFF_HUB)
	cp $(HANDOFF_HUB_COPY_INPUTS) $(HANDOFF_HUB)/

# Hub: abstract of the die, with supply pins on M8 as well as M9
HANDOFF_HUB_STRAP_LAYERS     = M8
HANDOFF_HUB_ABSTRACT_INPUTS = $(HUB_FINAL)/hub.odb flow/scripts/handoff_abstract.tcl tools/tools.mk

handoff-hub-abstract:
	$(call handoff_stage,$(HANDOFF_LOGS)/hub_abstract.hash,$(HANDOFF_HUB)/hub.lef,$(HANDOFF_HUB_ABSTRACT_INPUTS),do-handoff-hub-abstract)

do-handoff-hub-abstract:
	mkdir -p $(HANDOFF_HUB) $(HANDOFF_LOGS)
	HANDOFF_DB=$(HUB_FINAL)/hub.odb HANDOFF_STRAP_LAYERS="$(HANDOFF_HUB_STRAP_LAYERS)" \
	  HANDOFF_LEF=$(HANDOFF_HUB)/hub.lef \
	  $(call run_layout_script,flow/scripts/handoff_abstract.tcl,$(HANDOFF_LOGS)/hub_abstract.log)
	grep "^handoff:" $(HANDOFF_LOGS)/hub_abstract.log

# Hub: parasitics and timing model of each corner, over the bank's model of
# the same corner
HANDOFF_HUB_CORNER_INPUTS = $(HUB_FINAL)/hub.odb constraints/hub.sdc flow/scripts/handoff_corner.tcl tools/tools.mk

handoff-hub-corner-%: handoff-bank-corner-%
	$(call handoff_stage,$(HANDOFF_LOGS)/hub_$*.hash,$(addprefix $(HANDOFF_HUB)/hub_$(call lowercase,$*).,lib spef),$(HANDOFF_HUB_CORNER_INPUTS) $(HANDOFF_BANK)/bank_$(call lowercase,$*).lib,do-handoff-hub-corner-$*)

do-handoff-hub-corner-%:
	$(call handoff_corner,hub,$*,$(HUB_FINAL)/hub.odb,$(call corner_libs,$*) $(HANDOFF_BANK)/bank_$(call lowercase,$*).lib,$(HANDOFF_HUB))

# Hub: constraints of each mode
HANDOFF_HUB_MODE_INPUTS = $(HUB_FINAL)/hub.odb $(HANDOFF_HUB)/hub_ss.spef $(HANDOFF_BANK)/bank_ss.lib \
  constraints/hub.sdc flow/scripts/handoff_sdc.tcl tools/tools.mk

handoff-hub-mode-%: handoff-hub-corner-SS
	$(call handoff_stage,$(HANDOFF_LOGS)/hub_$*.hash,$(HANDOFF_HUB)/hub.$*.sdc,$(HANDOFF_HUB_MODE_INPUTS),do-handoff-hub-mode-$*)

do-handoff-hub-mode-%:
	$(call handoff_mode,hub,$*,$(HUB_FINAL)/hub.odb,$(SLOW_LIBS) $(HANDOFF_BANK)/bank_ss.lib,$(HANDOFF_HUB))
