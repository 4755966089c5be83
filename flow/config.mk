# ============================================================================
# config.mk : OpenROAD flow settings for similaun_dpd
# ============================================================================

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR         = $(PROJECT_DIR)/flow

export DESIGN_NAME      = similaun_dpd
export DESIGN_NICKNAME  = similaun_dpd
export PLATFORM         = asap7

# Pinned, so that runs repeat exactly
export NUM_CORES        = 8

# ============================================================================
# Netlist and constraints
# ============================================================================
# The netlist comes from synthesis outside the flow, passed in on the make
# command line as SYNTH_NETLIST_FILES
export VERILOG_FILES    = $(SYNTH_NETLIST_FILES)
export SDC_FILE         = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE    = $(SDC_FILE)

# ============================================================================
# Libraries
# ============================================================================
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast

export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The register files ship no layout, only an abstract
export GDS_ALLOW_EMPTY  = fake.*

# ============================================================================
# Floorplan
# ============================================================================
# Outline, macros and pins are placed by the hooks below. The core is sized
# from the netlist at FLOORPLAN_UTILIZATION percent, counting cells (each flop
# as its scan twin), taps and macros.
export FLOORPLAN_UTILIZATION = 54
export FLOORPLAN_ASPECT      = 1.6
export FLOORPLAN_MARGIN      = 1.08
export TAP_DISTANCE          = 25

export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL         = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl

# Pins on the east and west edges run east-west on M4, those on the south
# edge north-south on M5
export PIN_LAYER_SIDES       = M4
export PIN_LAYER_SOUTH       = M5

export MACRO_PLACE_HALO      = 2 2
export MACRO_ROWS_HALO_X     = 2
export MACRO_ROWS_HALO_Y     = 2

# Channels narrower than this get a placement blockage, since their rows
# would be too short for a tap cell
export MACRO_CHANNEL_MIN     = 14

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================
# core_clk gets a trunk of its own from the southeast pin to the centre of
# its registers, and the builder balances everything below that root
export PRE_CTS_TCL           = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CELL      = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_LEG       = 170
export CLOCK_TRUNK_NDR       = clock_trunk
export CLOCK_TRUNK_LAYERS    = M6:M7
export CLOCK_WIRE_LAYERS     = M6 M5
export CTS_BUF_LIST          = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export MIN_CLK_ROUTING_LAYER = M5

export SRAM_CLOCK_CELLS      = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export SRAM_CLOCK_ADVANCE    = 60
export SRAM_CLOCK_SPAN       = 70

# Port budgets follow the tree, so the constraints are read again after it
# and timing repair runs in the hook rather than in the stock step
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN     = 15
export TNS_END_PERCENT       = 100

# ============================================================================
# Routing and fill
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_guards.tcl
export GUARDED_MACRO         = fakeregfile_128x64

# Filler cells alone: decaps placed after routing can break spacing to the
# wires around them
override export FILL_CELLS   = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ============================================================================
# Final report
# ============================================================================
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report.tcl

# ============================================================================
# Scan
# ============================================================================
# Chains are numbered in this order: 0 to 8 on core_clk, then 9, 10 and 11
export SCAN_DOMAINS          = core_clk:9 orxa_clk:1 orxb_clk:1 ring_clk:1
export SCAN_ASYNC_INPUTS     = core_rst_n orxa_rst_n orxb_rst_n ring_rst_n
export SCAN_EN_FANOUT        = 48
export SCAN_BUFFER_CELL      = BUFx4_ASAP7_75t_L
