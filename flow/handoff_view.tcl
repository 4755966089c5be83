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

# ============================================================================
# Capture clock arrival behind each reset pin
# ============================================================================
# The resets' path delays ignore clock latency, but the model's setup arcs
# have the capture clock's insertion taken off. Its early arrival at each
# reset pin's capture registers, the latest of them per clock, is written
# at clock slews that span the arcs' related pin axis, for
# scripts/reset_arcs.py to add back.
if {[info exists ::env(RESET_ARCS_TABLE)]} {
    set file [open $::env(VIEW_SDC)]
    set text [regsub -all {\\\n} [read $file] " "]
    close $file
    set reset_ports {}
    foreach line [split $text \n] {
        if {![regexp {^\s*set_max_delay\s} $line] || ![regexp -- {-ignore_clock_latency} $line]} continue
        if {![regexp -- {-from\s+(\[get_ports\s+[^\]]+\])} $line -> from]} continue
        foreach port [eval [string range $from 1 end-1]] { lappend reset_ports [get_full_name $port] }
    }
    if {![llength $reset_ports]} {
        puts "FAIL view: no path delay from ports with -ignore_clock_latency in $::env(VIEW_SDC)"
        exit 1
    }

    set clock_ports {}
    foreach clk [all_clocks] {
        foreach source [get_property $clk sources] { lappend clock_ports $source }
    }

    set slews {0 5 10 20 40 80 160 320 640}
    set arrival {}
    foreach slew $slews {
        set_input_transition $slew $clock_ports
        foreach port $reset_ports {
            foreach clk [all_clocks] {
                set key [list $port [get_name $clk] [get_full_name [lindex [get_property $clk sources] 0]]]
                set ends [find_timing_paths -from [get_ports $port] -to $clk -path_delay max \
                            -group_path_count 1000 -endpoint_path_count 1]
                foreach end $ends {
                    set value [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e12}]
                    if {![dict exists $arrival $key $slew] || $value > [lindex [dict get $arrival $key $slew] 0]} {
                        set register [get_full_name [get_cells -of_objects [$end pin]]]
                        dict set arrival $key $slew [list $value $register [llength $ends]]
                    }
                }
            }
        }
    }

    set out [open $::env(RESET_ARCS_TABLE) w]
    puts $out [join [concat pin clock related_pin registers register $slews] \t]
    foreach port $reset_ports {
        set rows 0
        dict for {key figures} $arrival {
            if {[lindex $key 0] ne $port} continue
            lassign [dict get $figures 0] value register count
            set row [concat $key $count [list $register]]
            foreach slew $slews { lappend row [format %.3f [lindex [dict get $figures $slew] 0]] }
            puts $out [join $row \t]
            incr rows
        }
        if {!$rows} {
            puts "FAIL view: no register captures reset pin $port"
            exit 1
        }
    }
    close $out
    puts "view: capture clock arrivals behind [llength $reset_ports] reset pins in $::env(RESET_ARCS_TABLE)"
}

puts "view: done"
