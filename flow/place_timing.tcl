# ============================================================================
# place_timing.tcl : setup and hold by clock at placement
# ============================================================================
# Slow corner, functional constraints, placement parasitics and ideal
# clocks. Reads PLACED_ODB, SLOW_LIBS and SDC; writes REPORT.

read_db $::env(PLACED_ODB)
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Worst and total negative slack of each path group
proc group_slacks {group side} {
    set worst 1e30
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} { set total [expr {$total + $slack}] }
        incr count
    }
    list $worst $total $count
}

set report [open $::env(REPORT) w]
puts $report "Placement timing, slow corner, functional mode (ps)"
puts $report [format "%-14s %10s %12s %9s %10s %12s %9s" group setup_wns setup_tns endpoints hold_wns hold_tns endpoints]
foreach group [lsort [sta::path_group_names]] {
    lassign [group_slacks $group max] setup_wns setup_tns setup_count
    lassign [group_slacks $group min] hold_wns hold_tns hold_count
    if {!$setup_count && !$hold_count} continue
    set columns [list $group]
    foreach {wns tns count} [list $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count] {
        if {$count} {
            lappend columns [format %.1f $wns] [format %.1f $tns] $count
        } else {
            lappend columns - - 0
        }
    }
    puts $report [format "%-14s %10s %12s %9s %10s %12s %9s" {*}$columns]
}
puts $report ""
puts $report "Design: setup WNS [format %.1f [sta::worst_slack -max]] TNS [format %.1f [sta::total_negative_slack -max]],\
    hold WNS [format %.1f [sta::worst_slack -min]] TNS [format %.1f [sta::total_negative_slack -min]]"

# Standard cells by threshold voltage
array set flavour {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} { incr flavour($vt) }
}
set cells [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
puts $report [format "Cells: %d LVT, %d RVT, %d SLVT (%.1f%% SLVT)" $flavour(L) $flavour(R) $flavour(SL) [expr {100.0 * $flavour(SL) / $cells}]]
close $report

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $::env(REPORT).paths
