# Worst setup path of each path class

CLASSES_OUT       ?= $(GRADE_BUILD)/classes
CLASSES_BANK_DB   ?= $(BANK_BUILD)/place.odb
CLASSES_BANK_SPEF ?=
CLASSES_HUB_DB    ?= $(HUB_BUILD)/place.odb
CLASSES_HUB_SPEF  ?=
CLASSES_BANK_VIEW ?= $(BANK_VIEWS)/bank_slow.lib
CLASSES_FLAT      ?=

# LEF files for a level given as DEF
CLASSES_BANK_LEFS ?= $(MEASURE_LEFS)
CLASSES_HUB_LEFS  ?= $(MEASURE_LEFS) $(dir $(CLASSES_BANK_VIEW))bank.lef

# Classes by register, pin and port names
CLASSES_MACRO        ?= fakeregfile_128x64
CLASSES_WRITE_PINS   ?= wdata_in* wmask_in* waddr_in* wen_in
CLASSES_READ_PIN     ?= rclk
CLASSES_STAGE6       ?= u_check.*
CLASSES_DECISION     ?= u_decide.*
CLASSES_SET_STATE    ?= u_state.*
CLASSES_BANK_INPUTS  ?= req_* core_rst_n
CLASSES_BANK_OUTPUTS ?= rsp_*
CLASSES_MESH         ?= mesh*_*

# Period and bus budget asked for, passed on to the constraints when set
classes_settings = CLASSES_OUT=$(CLASSES_OUT) SIGNOFF_MODE=func PLATFORM_DIR=$(ASAP7_DIR) \
  $(if $(CORE_PERIOD_PS),CORE_PERIOD_PS=$(CORE_PERIOD_PS)) $(if $(BANK_BUS_PS),BANK_BUS_PS=$(BANK_BUS_PS))

classes_bank = CLASSES_LEVEL=bank CLASSES_DB=$(CLASSES_BANK_DB) CLASSES_SPEF='$(CLASSES_BANK_SPEF)' \
  CLASSES_SDC=constraints/bank.sdc CLASSES_LIBS='$(BANK_LIBS)' CLASSES_LEFS='$(CLASSES_BANK_LEFS)' \
  CLASSES_MACRO='$(CLASSES_MACRO)' CLASSES_WRITE_PINS='$(CLASSES_WRITE_PINS)' CLASSES_READ_PIN='$(CLASSES_READ_PIN)' \
  CLASSES_STAGE6='$(CLASSES_STAGE6)' CLASSES_DECISION='$(CLASSES_DECISION)' CLASSES_SET_STATE='$(CLASSES_SET_STATE)' \
  CLASSES_BANK_INPUTS='$(CLASSES_BANK_INPUTS)' CLASSES_BANK_OUTPUTS='$(CLASSES_BANK_OUTPUTS)'

classes_hub = CLASSES_LEVEL=hub CLASSES_DB=$(CLASSES_HUB_DB) CLASSES_SPEF='$(CLASSES_HUB_SPEF)' \
  CLASSES_SDC=constraints/hub.sdc CLASSES_LIBS='$(SLOW_LIBS) $(CLASSES_BANK_VIEW)' CLASSES_LEFS='$(CLASSES_HUB_LEFS)' \
  CLASSES_MESH='$(CLASSES_MESH)'

classes_flat = CLASSES_LEVEL=flat CLASSES_FLAT='$(CLASSES_FLAT)'

.PHONY: path-classes

# Both levels, then the flat classes and the table
path-classes:
	@status=0; for level in bank hub flat; do \
	  $(MAKE) --no-print-directory path-classes-$$level || status=1; \
	done; exit $$status

path-classes-%:
	$(call run_measurement,scripts/path_classes.tcl,$(CLASSES_OUT)/$*.log,path_classes,$(classes_settings) $(classes_$*))
