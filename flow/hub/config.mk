# Hub top level

export DESIGN_NAME     = hub
export DESIGN_NICKNAME = hub
export PLATFORM        = asap7

# Netlist and constraints
export VERILOG_FILES   = $(SYNTH_NETLIST)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/hub.sdc

# Libraries: slow corner, LVT first, and the placed bank's views
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(BANK_VIEWS)/bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/bank.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Floorplan
# The west strip is sized from the netlist: cell area times HUB_GROWTH,
# over HUB_UTILIZATION and the core height. Scan adds 25% to each flop,
# and flops are about 60% of the top's area, so scan alone grows it by 14%.
# Placement repair brought the strip's cells to 1.37 times the netlist's
# area, and the clock tree and hold buffers take the rest of the factor.
# The strip is filled to the global placement density.
export HUB_GROWTH         = 1.45
export HUB_UTILIZATION    = 0.60
export HUB_CHANNEL        = 10.0
# East of the west strip only the bus repeaters are placed freely, since
# the stations are placed by hand: 8 x 144 bus wires with about two
# repeaters each take some 250 um2, or 5% of the spine and edge rows.
export HUB_EAST_DENSITY   = 10
# The stations take about 9% of the spine, and the repeaters of 8 x 144
# bus wires about 5% more.
export HUB_SPINE_DENSITY  = 15
export HUB_SPINE          = 12.0
export HUB_EDGE           = 4.0
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/hub_outline.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/scripts/hub_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_SKIP          = *.stage1$$*
export MACRO_ROWS_HALO_X  = 5.0
export MACRO_ROWS_HALO_Y  = 1.0
export MACRO_PLACE_HALO   = 5 1
export PDN_TCL            = $(PROJECT_ROOT)/flow/scripts/hub_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export HOLD_SLACK_MARGIN      = 10
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/hub_stations.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/hub_detail_place_pre.tcl
