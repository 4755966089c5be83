# ============================================================================
# trunk_layers.tcl : clock trunk legs kept to their layers
# ============================================================================
# Sourced by the flow's tree hooks with the trunk legs in ::trunk_nets.
foreach net $::trunk_nets {
    set_net_routing -layers [string map {: -} $::env(CLOCK_TRUNK_LAYERS)] [get_nets $net]
}
