# Hub top level

export DESIGN_NAME     = hub
export DESIGN_NICKNAME = hub
export PLATFORM        = asap7

# Netlist and constraints
export VERILOG_FILES   = $(SYNTH_NETLIST)
export SDC_FILE        = $(PROJECT_ROOT)/constraints/hub.sdc

# Libraries: slow corner, LVT first, and the routed bank's views
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT
export ADDITIONAL_LEFS = $(BANK_VIEWS)/bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/bank_slow.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# Timing corners: setup at SS, hold at FF
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/bank_fast.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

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
# The outline is 1.82 times as wide as tall: inside the specification's
# 1.8 to 2.2 and under its die area of 91,000 um2 with banks 104.2 um tall.
export HUB_ASPECT         = 1.82
# East of the west strip only the bus repeaters are placed freely, since
# the stations are placed by hand: 8 x 144 bus wires with about two
# repeaters each take some 250 um2, or 5% of the spine and edge rows.
export HUB_EAST_DENSITY   = 10
# The stations take about 9% of the spine, and the repeaters of 8 x 144
# bus wires about 5% more.
export HUB_SPINE_DENSITY  = 15
# The spine's mouth, where every bus enters the strip, is held lighter
# still, from the strip's edge to HUB_MOUTH um into the first column, and
# no station starts inside it.
export HUB_MOUTH          = 10.0
# No station stands further than 200 um from the spine's mouth, the longest
# bus segment of the plan.
export HUB_STATION_REACH  = 200.0
# Station registers stand 1.458 um apart in their rows, room for the widest
# scan flop (SDFHx2) and one site.
export HUB_STATION_PITCH  = 1.458
# A bank's two stations (149 registers) take five rows, about 44 um, the
# span of its pins. In three rows they took 72 um and pressed the request and
# response stations into one another beyond the pins.
export HUB_STATION_ROWS   = 5
export HUB_MOUTH_DENSITY  = 5
export HUB_SPINE          = 12.0
export HUB_EDGE           = 1.08
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/hub_outline.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/scripts/hub_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_SKIP          = *.stage1$$*
export MACRO_ROWS_HALO_X  = 5.0
export MACRO_ROWS_HALO_Y  = 1.0
export MACRO_PLACE_HALO   = 5 1
export PDN_TCL            = $(PROJECT_ROOT)/flow/scripts/hub_pdn.tcl
# M8 lands on the banks' M5 pins once a pitch. Half the top's drop lay on
# those pins, which carry a bank's current from the nearest landings to the
# pin's middle (run hub-ir-split-1): at 10 um the top dropped 2.0034% on
# VDD (run hub-signoff-3). Each landing is a stack of vias through M6 and
# M7, which carry the bank buses only in the spine and the west strip.
export HUB_M8_PITCH       = 8.0
export POST_PDN_TCL       = $(PROJECT_ROOT)/flow/scripts/hub_pdn_post.tcl
# Each spine strap is joined to one rail of its net in four, so every rail
# is fed every 21.6 um.
export HUB_SPINE_RAIL_EVERY = 4

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
# Clock nets above the leaves, the core clock's trunk among them, take M6
# and M7.
export MIN_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL         = $(PROJECT_ROOT)/flow/scripts/hub_fastroute.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
# Hold margin of the repair after the tree, and of the ECO round on the
# extracted wires. The tree stage's estimate of hold at FF came within 2 ps
# (p90) and 7 ps (p99) of the routed figure at the top's own registers, and
# the ECO round's figure within 0.3 ps of sign-off's (run hold-split-1).
# Flat timing read the top's hold 5.7 ps worse than the top alone (run
# release-1), which the ECO round's margin keeps.
export HOLD_SLACK_MARGIN      = 10
export ECO_HOLD_SLACK_MARGIN  = 5
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scripts/hub_stations.tcl
export PRE_DETAIL_PLACE_TCL   = $(PROJECT_ROOT)/flow/scripts/hub_detail_place_pre.tcl

# Scan chains, stitched after global placement
# Chains 0 to 2 share the core clock's flops and chain 3 takes the ring
# clock's. Each bank's core clock chain joins one of chains 0 to 2, three
# banks to a chain at most, and its ring clock chain joins chain 3, between
# lockup latches. The bank's chain file gives their lengths.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS           = core_clk core_clk core_clk ring_clk
export SCAN_ENABLE_LEAF      = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_MIDDLE    = BUFx6f_ASAP7_75t_L
export SCAN_OUT_INVERTER     = INVx2_ASAP7_75t_L
export SCAN_OUT_GATE         = AND2x2_ASAP7_75t_L
export SCAN_LOCKUP           = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER       = BUFx2_ASAP7_75t_L

# Clock tree
# The banks stay on the core clock net as sinks with their own insertion.
# The post-tree hook checks their balance against the top's registers, gives
# the trunk its routing rule and repairs timing once the SDC has been read
# again against the built tree.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/hub_cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/hub_cts_post.tcl
export HUB_SDC_FILE           = $(PROJECT_ROOT)/constraints/hub.sdc
export BANK_CLOCK_PIN         = core_clk
export BANK_SLOW_VIEW         = $(BANK_VIEWS)/bank_slow.lib
# The banks' registers may stand up to HUB_BANK_BALANCE ps from the top's
# mean insertion at SS on the tree's estimates, the 43 ps of their clock
# buffer's hold cell included. The routed wires add about 37 ps to the
# top's tree that the estimates do not see, and flat timing judges the skew
# on the routed design. At 65.4 ps on the estimates the routed flat skew was
# 82.0 ps at SS (layout fold-1), and at 59.4 ps it was 87.8 ps.
export HUB_BANK_BALANCE       = 70
# One buffer before each bank's clock pin, placed beside the pin after the
# tree is built. The builder leaves the banks' registers 14 to 23 ps before
# the top's on placement estimates, and the routed wires add about 37 ps to
# the top's leaves that the estimates do not see: flat skew came to 103.3 ps
# at SS (run hub-signoff-3), and 82.5 ps with such a buffer added on the
# routed database (layout hub-route-7).
# A hold cell (HB4xp67) in place of a BUFx2 delays a bank's clock by a
# further 23 ps at FF and 43 ps at SS. The top's routed tree comes about
# 35 ps later than its estimate at FF, and a bank's clock pin 11 to 18 ps
# later, so the response stations, which capture what a bank launches
# straight from its output registers, lost 27 ps of hold on average once
# routed and took 1,989 buffers in the ECO round (layout hub-route-15). The
# banks' inputs keep at least 58 ps of hold, and the response buses 140 ps
# of setup at SS.
export HUB_BANK_CLOCK_BUFFER  = HB4xp67_ASAP7_75t_L
# The builder keeps a tree to one threshold family and picks it itself. Name
# the SLVT buffers: with the LVT family, which it took once the bank's views
# changed, the top's registers came 73 ps later at SS (CTS-0946).
export CTS_ARGS               = -repair_clock_nets -max_skew 40 -apply_ndr none \
                                -buf_list {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL \
                                BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
export SKIP_CTS_REPAIR_TIMING = 1
# Early derate of the banks' own delays in the repair after the tree: at
# FF it takes 18 ps off a bank's clock-to-output of about 132 ps, the most
# that the routed wires took from the tree stage's estimate of hold at the
# response stations. The constraints' own early derate is set again after
# the repair.
export HUB_BANK_EARLY_DERATE = 0.81
export HUB_EARLY_DERATE      = 0.95
export SETUP_SLACK_MARGIN     = 0

# Routing
# Repair on the global routes is left out. It buffered 19,788 nets, most of
# them into or over the banks for sharper edges, and the routes then
# overflowed on every layer. Timing is repaired after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
# The floorplan stores the layer adjustments in the database. They are set
# again before global routing, so that a change reaches the router without
# a new placement.
export PRE_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/scripts/hub_fastroute.tcl

# Final layout
# M8 and M9 carry the grid and have no resistance in the platform, which
# stops the drop analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/scripts/hub_final_pre.tcl
export ADDITIONAL_GDS       = $(BANK_GDS)
export GDS_ALLOW_EMPTY      = fakeregfile.*
