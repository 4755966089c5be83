# ============================================================================
# config_spare.mk : flow settings of release 1.4, spare cells
# ============================================================================

include $(dir $(DESIGN_CONFIG))config_lp.mk

# ============================================================================
# Placement
# ============================================================================
# The SRAM clock gates of release 1.3, then the spare modules, are fixed
# before global placement
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_fixed.tcl

# ============================================================================
# Clock tree and repair
# ============================================================================
# Every lane bit gets the same buffer chain before repair, so that hold
# repair cannot settle each bit with other cells
export PRE_REPAIR_TCL        = $(FLOW_DIR)/lane_buffers.tcl
export LANE_BUFFER_CELL      = BUFx2_ASAP7_75t_R
export LANE_DELAY_BUFFERS    = 2

# ============================================================================
# Spare modules
# ============================================================================
# One module: two tie cells, two scan flops and 18 gates, mostly RVT at
# small drives with three LVT x2 gates for paths with less slack
export SPARE_PREFIX          = spare_
export SPARE_TIE             = TIELOx1_ASAP7_75t_R
export SPARE_FLOP            = SDFHx1_ASAP7_75t_R
export SPARE_FLOPS           = 2
export SPARE_GATES           = INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R \
                               BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
                               NAND2xp5_ASAP7_75t_R NAND2xp5_ASAP7_75t_R \
                               NOR2xp33_ASAP7_75t_R NOR2xp33_ASAP7_75t_R \
                               AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R XOR2xp5_ASAP7_75t_R \
                               AOI21xp5_ASAP7_75t_R OAI21xp5_ASAP7_75t_R AOI22xp5_ASAP7_75t_R \
                               INVx2_ASAP7_75t_L AND2x2_ASAP7_75t_L BUFx2_ASAP7_75t_L
export SPARE_MODULE_WIDTH    = 4.0
export SPARE_STRIP_MODULE_WIDTH = 2.2

# Grid, um: four modules within 40 um of every point needs a pitch of at
# most 18 um; a strip's closed end needs four points 9 um apart
export SPARE_PITCH_X         = 18
export SPARE_PITCH_Y         = 17
export SPARE_STRIP_END_COUNT = 4
export SPARE_STRIP_END_PITCH = 9
export SPARE_STRIP_PITCH     = 14
export SPARE_EDGE            = 2
export SPARE_SEARCH          = 9

# Modules whose flops take another clock, beside that domain's logic, are
# chosen after global placement and before the stitch
export SPARE_CORE_CLOCK      = core_clk
export SPARE_DOMAINS         = ring_clk:2 orxa_clk:2 orxb_clk:2
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_stitch.tcl
