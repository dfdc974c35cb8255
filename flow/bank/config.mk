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

# Timing corners: setup at SS, hold at FF
# The register file has one view, which serves both corners.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Floorplan
export BANK_UTILIZATION   = 0.52
export BANK_GROWTH        = 1.28
# Outline held since release 1.1, when chip integration fixed it
export BANK_DIE_WIDTH     = 71.442
# Register files stand in two columns of three, 0.54 um (two rows) apart.
export BANK_STACK_GAP       = 0.54
export BANK_LOGIC_MIN_WIDTH = 36.0
export BANK_PIN_INSET       = 2.0
export BANK_CORE_MARGIN     = 1.08
export BANK_PIN_KEEPOUT   = 0.6
export PRE_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/scripts/bank_outline.tcl
export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/scripts/bank_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_SKIP          = *.stage1$$*
export MACRO_ROWS_HALO_X  = 4.0
export MACRO_ROWS_HALO_Y  = 2.0
export MACRO_PLACE_HALO   = 4 2
export PDN_TCL            = $(PROJECT_ROOT)/flow/scripts/bank_pdn.tcl
export POST_PDN_TCL       = $(PROJECT_ROOT)/flow/scripts/bank_pdn_post.tcl
# Each M5 strap within 16 um of the logic's middle is joined to one rail of
# its net in four: in two, M3 and M4 still ran a track short on 3 edges beside
# the middle strap.
export BANK_RAIL_EVERY    = 4
export BANK_THIN_SPAN     = 16.0
# Straps of 0.312 um keep the drop from the top's landing points to the
# register files under 1% (0.88% on VDD); at 0.12 um it was 1.80%.
export BANK_STRAP_WIDTH   = 0.312

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY          = 0.62
# A site of padding on each side spreads the decision logic, whose cells
# gathered in the middle of the logic and left M2 and M3 a track short on
# 3 edges there after the straps had been thinned.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
# Hold margin of the repair after the tree, and of the ECO round on the
# extracted wires. The tree stage's estimate of hold at FF came within 1 ps
# (p90) and 5 ps (p99) of the routed figure, and the ECO round's figure
# within 0.3 ps of sign-off's (run hold-split-1). Inside the top a bank's
# hold read up to 5 ps worse than the bank's alone, which the ECO round's
# margin keeps.
export HOLD_SLACK_MARGIN      = 10
export ECO_HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN     = 0

# Scan chains, stitched after global placement
# Chain N runs on the Nth clock, from scan_in[N] to scan_out[N].
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS           = core_clk ring_clk
export SCAN_ENABLE_LEAF      = BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_MIDDLE    = BUFx6f_ASAP7_75t_L
export SCAN_OUT_INVERTER     = INVx2_ASAP7_75t_L
export SCAN_OUT_GATE         = AND2x2_ASAP7_75t_L
export SCAN_LOCKUP           = DLLx1_ASAP7_75t_L
export SCAN_OUT_BUFFER       = BUFx2_ASAP7_75t_L

# Clock tree
# The register files leave the clock net while the tree is built and join
# its nearest register leaf afterwards. Timing is repaired once the SDC has
# been read again against the built tree.
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/scripts/bank_cts_pre.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/scripts/bank_cts_post.tcl
export BANK_SDC_FILE          = $(PROJECT_ROOT)/constraints/bank.sdc
export MACRO_CLOCK_PINS       = rclk wclk
export MACRO_CLOCK_DRIVER     = BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
# The register file inputs get 50 ps of hold beyond the SDC's 8 in the
# repair after the tree.
export MACRO_HOLD_UNCERTAINTY = 58

# Routing
# Repair on the global routes is left out: its estimates put 401 hold
# buffers on the register files' write data that the routed wires did not
# need. The ECO round repairs on the extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export FASTROUTE_TCL           = $(PROJECT_ROOT)/flow/scripts/bank_fastroute.tcl
