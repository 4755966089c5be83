# ============================================================================
# handoff_view.tcl : abstract and one mode's timing view at one corner
# ============================================================================
# One corner per session: with several loaded, the fast view takes the slow
# clock-to-output delays and hides hold misses at the chip level.

foreach name {FINAL_ODB SPEF CORNER_LIBS VIEW_SDC DESIGN_NAME VIEW_NAME VIEW_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL view: $name is not set"
        exit 1
    }
}

read_db $::env(FINAL_ODB)

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

# Stand-alone constraints less the drive of the outside buffer, which the
# chip times itself
read_sdc $::env(VIEW_SDC)

read_spef $::env(SPEF)

# Outputs that drive nothing need no parasitics; every other driver must
# have them, or the view is timed on bare pins
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    puts "FAIL view: annotation report not understood"
    exit 1
}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { puts "FAIL view: unannotated driver $name not found"; exit 1 }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        puts "FAIL view: driver $name has loads and no parasitics"
        exit 1
    }
}

write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "view: done"
