# Bank partition

export DESIGN_NAME     = bank
export DESIGN_NICKNAME = bank
export PLATFORM        = asap7

# Netlist and constraints
export VERILOG_FILES   = $(SYNTH_NETLIST)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/bank.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# Libraries: slow corner, LVT first
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export GDS_ALLOW_EMPTY = fakeregfile.*

# Floorplan
export BANK_UTILIZATION   = 0.52
export BANK_GROWTH        = 1.28
export BANK_ASPECT        = 1.15
export BANK_CORE_MARGIN   = 1.08
export BANK_PIN_CHANNEL   = 8.0
export BANK_PAIR_GAP      = 1.0
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/bank_outline.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/scripts/bank_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_SKIP          = *.stage1$$*
export MACRO_ROWS_HALO_X  = 4.0
export MACRO_ROWS_HALO_Y  = 2.0
export MACRO_PLACE_HALO   = 4 2
export PDN_TCL            = $(PROJECT_ROOT)/flow/scripts/bank_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
