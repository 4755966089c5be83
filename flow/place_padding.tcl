# ============================================================================
# place_padding.tcl : fixed cells, then room beside pin-dense cells
# ============================================================================
source $::env(FLOW_DIR)/place_fixed.tcl

set padded {}
foreach name $::env(PLACE_PAD_MASTERS) {
    foreach master [get_lib_cells */$name] { lappend padded [get_name $master] }
}
if {![llength $padded]} { utl::error FLW 995 "no cells match PLACE_PAD_MASTERS" }
set_placement_padding -masters [lsort -unique $padded] -left 1 -right 1
puts "Placement padding: one site either side of [llength [lsort -unique $padded]] masters"
