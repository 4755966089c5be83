# ============================================================================
# failing_endpoints.tcl : setup misses by unit and logic depth
# ============================================================================

suppress_message STA 1212

foreach name {LIBS LEFS DEF SPEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach name {DEF SPEF SDC} {
    if {![file exists $::env($name)]} { puts "FAIL inputs: no $name $::env($name)"; exit 1 }
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 20000}]

# ============================================================================
# Design and parasitics
# ============================================================================
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
if {$divider eq ""} { puts "FAIL inputs: no DIVIDER in $::env(SPEF)"; exit 1 }
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { puts "FAIL inputs: time unit is not 1 ps"; exit 1 }

# ============================================================================
# Path figures
# ============================================================================
proc unit_of {pin} {
    if {[$pin is_top_level_port]} { return "port" }
    set name [get_full_name [$pin instance]]
    if {[string first / $name] < 0} { return "top" }
    join [lrange [split $name /] 0 end-1] /
}

# Logic cells on the path, buffers, inverters and the launching register
# left out
proc depth_of {end} {
    set logic 0
    set first 1
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        if {$first} { set first 0; continue }
        set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
        if {![regexp {^(BUF|INV|HB)} $master]} { incr logic }
    }
    return $logic
}

# ============================================================================
# Failing endpoints
# ============================================================================
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0]
if {[llength $ends] >= $limit} { puts "FAIL count: $limit or more failing endpoints, raise LIMIT"; exit 1 }

set rows {}
foreach end $ends {
    set pin   [get_property $end endpoint]
    set clock [get_property $end endpoint_clock]
    lappend rows [list [expr {[get_property $end slack]}] [unit_of $pin] [depth_of $end] \
        [get_full_name $pin] [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]]
}

set wns 0.0
set tns 0.0
set by_unit  [dict create]
set by_depth [dict create]
foreach row $rows {
    lassign $row slack unit depth
    set wns [expr {min($wns, $slack)}]
    set tns [expr {$tns + $slack}]
    foreach {table key} [list by_unit $unit by_depth [expr {($depth / 4) * 4}]] {
        if {![dict exists [set $table] $key]} { dict set $table $key [list 0 0.0 0.0] }
        lassign [dict get [set $table] $key] count worst total
        dict set $table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    }
}

set out [open $::env(REPORT) w]
puts $out "# setup misses: DEF [file tail $::env(DEF)], SPEF [file tail $::env(SPEF)], SDC $::env(SDC)"
puts $out [format "failing endpoints %d, worst %.1f ps, total %.1f ps" [llength $rows] $wns $tns]

puts $out "\n## by unit"
puts $out [format "%-44s %6s %9s %10s" unit endpoints "worst ps" "total ps"]
foreach unit [lsort [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] count worst total
    puts $out [format "%-44s %6d %9.1f %10.1f" $unit $count $worst $total]
}

puts $out "\n## by logic depth"
puts $out [format "%-10s %6s %9s %10s" cells endpoints "worst ps" "total ps"]
foreach depth [lsort -integer [dict keys $by_depth]] {
    lassign [dict get $by_depth $depth] count worst total
    puts $out [format "%-10s %6d %9.1f %10.1f" "$depth-[expr {$depth + 3}]" $count $worst $total]
}

puts $out "\n## worst endpoints"
puts $out [format "%9s %5s  %-10s %s" "slack ps" depth clock endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
    lassign $row slack unit depth name clock
    puts $out [format "%9.1f %5d  %-10s %s" $slack $depth $clock $name]
}
close $out
puts "failing-endpoints: [llength $rows] endpoints, worst [format %.1f $wns] ps, total [format %.1f $tns] ps"
