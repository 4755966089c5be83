# ============================================================================
# place_stitch.tcl : spare flop domains, then the scan stitch
# ============================================================================

source $::env(FLOW_DIR)/spare_domains.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
