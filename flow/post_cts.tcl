# ============================================================================
# post_cts.tcl : trunk rules, SRAM clocks, constraints again, repair
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""
}

proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# First trunk leg
# ============================================================================
# The builder's root buffer drives the leg from the pin to the root. It is
# moved to the pin, and its leg gets the trunk's rule and layers.
set root_buffer [$block findInst core_clk_trunk_1]
set first_leg   [[$root_buffer findITerm A] getNet]
set pin_buffer  [[driver_of $first_leg] getInst]
if {![is_buffer $pin_buffer] || [[[$pin_buffer findITerm A] getNet] getName] ne "core_clk"} {
    utl::error FLW 960 "core_clk_trunk_1 is not driven by a buffer on the clock port"
}
lassign [centre_of [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]] pin_x pin_y
set core [$block getCoreArea]
$pin_buffer setLocation [expr {min($pin_x, [$core xMax]) - [[$pin_buffer getMaster] getWidth]}] [expr {max($pin_y, [$core yMin])}]
$pin_buffer setPlacementStatus PLACED
set ::trunk_nets [list [$first_leg getName]]
assign_ndr -ndr $::env(CLOCK_TRUNK_NDR) -net [$first_leg getName]
source_env_var_if_exists TRUNK_LAYERS_TCL

# ============================================================================
# SRAM clocks and scan order
# ============================================================================
source $::env(FLOW_DIR)/sram_clocks.tcl
source $::env(FLOW_DIR)/scan_order.tcl
global_connect
detailed_placement
$pin_buffer setPlacementStatus LOCKED
set_dont_touch [list [$pin_buffer getName] [$first_leg getName]]

# ============================================================================
# Constraints after the tree
# ============================================================================
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
estimate_parasitics -placement

# A layout may fix cells ahead of repair
source_env_var_if_exists PRE_REPAIR_TCL

repair_timing_helper
detailed_placement
