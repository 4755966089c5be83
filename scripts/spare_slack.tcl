# ============================================================================
# spare_slack.tcl : setup slack and place of every endpoint
# ============================================================================

suppress_message STA 1212

foreach name {LIBS LEFS DEF SPEF SDC RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach name {DEF SPEF SDC} {
    if {![file exists $::env($name)]} { puts "FAIL inputs: no $name $::env($name)"; exit 1 }
}

# ============================================================================
# Design and parasitics
# ============================================================================
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# Names in a flat layout hold slashes, so the SPEF divides the path with
# another character, which the reader must use too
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
# Endpoints
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
    global dbu
    list [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
         [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set result [open $::env(RESULT) w]
puts $result "# endpoint\tx um\ty um\tslack ps"
set timed 0
set unconstrained 0

foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e9} { incr unconstrained; continue }
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    puts $result [join [concat [list [get_full_name $pin]] [centre $box] [format %.1f $slack]] \t]
    incr timed
}

foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack eq "" || abs($slack) > 1e9} { incr unconstrained; continue }
    set box [[sta::sta_to_db_port $port] getBBox]
    puts $result [join [concat [list [get_full_name $port]] [centre $box] [format %.1f $slack]] \t]
    incr timed
}
close $result

if {$timed == 0} { puts "FAIL endpoints: no timed endpoint"; exit 1 }
puts "spare_slack: $timed endpoints timed, $unconstrained unconstrained, worst setup [format %.1f [worst_slack -max]] ps"
