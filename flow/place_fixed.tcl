# ============================================================================
# place_fixed.tcl : fixed cells ahead of global placement
# ============================================================================
# The SRAM clock gates first, at their pins, then the spare modules around
# them and every other fixed cell

source $::env(FLOW_DIR)/macro_gates.tcl
source $::env(FLOW_DIR)/spare_cells.tcl
