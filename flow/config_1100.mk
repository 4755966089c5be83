# ============================================================================
# config_1100.mk : flow settings of the 1.1 GHz speed grade
# ============================================================================

include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Netlist and constraints
# ============================================================================
# core_clk at 909 ps, every crossing and reset pin bounded at 909 ps
export SDC_FILE         = $(PROJECT_DIR)/constraints/grade_1100/flow.sdc

# ============================================================================
# Floorplan
# ============================================================================
# The outline of release 1.1, taken as fixed values so that the abstract is
# a drop-in. Sizing it from this netlist would move the die and every pin.
export PRE_FLOORPLAN_TCL     =
export DIE_AREA              = 0 0 224.856 140.400
export CORE_AREA             = 1.080 1.080 223.776 139.320
