# ============================================================================
# handoff_view.tcl : abstract and one corner's timing view
# ============================================================================
# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output delays and hides hold misses at the chip level.

read_db $::env(FINAL_ODB)

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

# Constraints as built, less the drive of the outside buffer, which the
# chip times itself
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER_NAME) \
    -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
