# ============================================================================
# config_lp.mk : flow settings of release 1.3, SRAM clock gating
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Floorplan
# ============================================================================
# The outline of release 1.1, taken as fixed values so that the abstract is
# a drop-in. Sizing it from this netlist would move the die and every pin.
export PRE_FLOORPLAN_TCL     =
export DIE_AREA              = 0 0 224.856 140.400
export CORE_AREA             = 1.080 1.080 223.776 139.320

# ============================================================================
# Placement
# ============================================================================
# The 16 SRAM clock gates are fixed beside their macro's clock pin before
# global placement, which then draws each enable flop to its gate
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/macro_gates.tcl
export MACRO_GATE_COUNT      = 16
# At SS an ICGx1 takes 187 ps from CLK to a macro clock pin, this one 33
export MACRO_GATE_CELL       = ICGx8DC_ASAP7_75t_L
# The macros' placement halo, um, which the gates keep clear of
export MACRO_GATE_HALO       = 2
