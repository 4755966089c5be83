# ============================================================================
# config_compact.mk : flow settings of release 1.6, the compact outline
# ============================================================================
# Release 1.5's netlist with release 1.4's spare modules and lane buffer
# chains, in an outline a fifth smaller than release 1.1's. Everything else
# is release 1.4's (config_spare.mk).

include $(dir $(DESIGN_CONFIG))config_spare.mk

# ============================================================================
# Outline
# ============================================================================
# The die follows from the area goal of at most 25,255 um2 at 1.6:1, long
# side east-west. With the 1.08 um margin, the core's height is a whole
# number of 0.27 um rows and its top edge lies on an M4 track (12 nm above
# a multiple of 48 nm), which holds for a multiple of eight rows above the
# bottom margin: 456 rows give a 123.12 um core and a 125.28 um die. The
# width at 1.6:1 is then 200.448 um, a core of 3,672 sites of 0.054 um.
# Die 25,112.1 um2, 79.5% of release 1.1's 31,569.8 um2.
export DIE_AREA              = 0 0 200.448 125.280
export CORE_AREA             = 1.080 1.080 199.368 124.200

# South pins in release 1.5's order: their places are found on release
# 1.1's core width and scaled to this core
export PIN_SOUTH_REFERENCE_WIDTH = 222.696

# ============================================================================
# Placement
# ============================================================================
# The placed cells fill about two thirds of the rows outside the macro
# halos, against under half in release 1.1's outline, so the target
# density rises with them. At 0.72 the placer packed the R banks' read
# multiplexers into the top of the third bank channel, and global routing
# kept one M6 edge over the bank beside it a track short; 0.70 (the
# placer's least feasible density is 0.63) spreads them and routes clean.
export PLACE_DENSITY         = 0.70

# Full adders and the wide AND-OR gates of the multipliers bring five to
# seven pins on a few sites. At 0.70 alone they packed to 78% in the south
# band's centre, where M2 ran a track short; a free site either side of each
# keeps them apart.
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/place_padding.tcl
export PLACE_PAD_MASTERS     = FAx1_ASAP7_75t_* AO222x2_ASAP7_75t_* OA222x2_ASAP7_75t_*

# ============================================================================
# Spare modules
# ============================================================================
# Lane B's flops, lane A's and the ring's all sit in the southwest corner of
# the smaller outline, where six lattice modules serve the three domains.
# Taken in the order of release 1.4, lane A and the ring left lane B a
# second module 42 um away. Lane B chooses first: lane A and the ring each
# keep a free module within 26 um of their flops.
export SPARE_DOMAINS         = orxb_clk:2 orxa_clk:2 ring_clk:2

# The lattice is centred across the core. At release 1.4's 18 um pitch the
# narrower core leaves 9.1 um beyond the outer columns, and the corners of
# the south band reach their fourth module at 44 um. At 17.4 um a twelfth
# column fits, the margin falls to 3.4 um and the corners reach it within
# 40 um.
export SPARE_PITCH_X         = 17.4

# ============================================================================
# Clock tree
# ============================================================================
# With BUFx4 on the list, the builder of run R51 drove its leaves with 238
# of them in place of BUFx8, and the clock drew 3.34 mW against 3.20 mW in
# R49, which left the logic power over its 15.0 mW limit. Without it the
# logic power is 14.79 mW.
export CTS_BUF_LIST          = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
