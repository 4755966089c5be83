# ============================================================================
# worst_paths.tcl : worst endpoints and bounds of one mode and corner
# ============================================================================

suppress_message STA 1212

foreach name {CORNER MODE LIBS LEFS DEF SPEF SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach name {DEF SPEF SDC} {
    if {![file exists $::env($name)]} { puts "FAIL inputs: no $name $::env($name)"; exit 1 }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set count  [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 10}]

# ============================================================================
# Design and parasitics
# ============================================================================
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# A flat layout's SPEF divides its paths with another character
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
# Path description
# ============================================================================
# Path ends give seconds, properties the libraries' unit (ps)
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc inst_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    $pin instance
}

proc label {pin} {
    set inst [inst_of $pin]
    if {$inst eq ""} { return "port [get_full_name $pin]" }
    get_full_name $pin
}

proc unit_of {pin} {
    set inst [inst_of $pin]
    if {$inst eq ""} { return "port" }
    set name [get_full_name $inst]
    if {[string first / $name] < 0} { return "top" }
    lindex [split $name /] 0
}

proc macro_of {pin} {
    set inst [inst_of $pin]
    if {$inst eq ""} { return "" }
    if {![get_property $inst is_macro]} { return "" }
    get_full_name $inst
}

# Cells that the data passes, the launching register left out, split into
# logic, buffers and inverters, and hold buffers that repair inserted
proc stages {end} {
    set logic 0
    set wires 0
    set hold  0
    set first 1
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        if {$first} { set first 0; continue }
        set inst [$pin instance]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        if {[string match hold* [get_full_name $inst]]} {
            incr hold
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            incr wires
        } else {
            incr logic
        }
    }
    list $logic $wires $hold
}

proc start_pin {end} {
    get_property [lindex [get_property $end points] 0] pin
}

proc clock_pin {pin} {
    set inst [inst_of $pin]
    if {$inst eq ""} { return "" }
    foreach name {CLK clk} {
        set found [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $found]} { return $found }
    }
    return ""
}

# Launch and capture register on one leaf net of the clock tree
proc same_leaf {start end_pin} {
    set launch  [clock_pin $start]
    set capture [clock_pin $end_pin]
    if {$launch eq "" || $capture eq ""} { return "-" }
    set net_a [get_nets -quiet -of_objects $launch]
    set net_b [get_nets -quiet -of_objects $capture]
    if {![llength $net_a] || ![llength $net_b]} { return "-" }
    expr {[get_full_name $net_a] eq [get_full_name $net_b] ? "yes" : "no"}
}

# Clock arrival at the launching register, in ps
proc launch_latency {start side} {
    set pin [clock_pin $start]
    if {$pin eq ""} { return "-" }
    set arrival [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {$arrival eq "" || abs($arrival) > 1e9} { return "-" }
    format %.1f $arrival
}

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} { return "-" }
    get_name $clock
}

# ============================================================================
# Report
# ============================================================================
set out [open $::env(REPORT) w]
puts $out "# worst paths: mode $mode, corner $corner, DEF [file tail $::env(DEF)], SPEF [file tail $::env(SPEF)]"

proc worst {side limit args} {
    set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 -sort_by_slack {*}$args]
    lrange [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0} }}} $ends] 0 [expr {$limit - 1}]
}

# Arrival queries can free the path ends, so every path is read first and
# the launch clocks afterwards
proc endpoint_table {title side ends} {
    global out
    puts $out "\n## $title"
    puts $out [join {rank slack_ps launch capture startpoint endpoint unit macro logic buffers hold_buffers launch_latency_ps capture_latency_ps same_leaf} \t]
    set rows {}
    foreach end $ends {
        set start [start_pin $end]
        lassign [stages $end] logic wires hold
        set macro [string trim "[macro_of $start] [macro_of [$end pin]]"]
        lappend rows [list [ps [$end slack]] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]] \
            [label $start] [label [$end pin]] [unit_of [$end pin]] [expr {$macro eq "" ? "-" : $macro}] \
            $logic $wires $hold [get_full_name $start] [ps [$end target_clk_delay]] \
            [same_leaf $start [$end pin]]]
    }
    set rank 0
    foreach row $rows {
        set start [get_pins -quiet [lindex $row 10]]
        set latency [expr {[llength $start] ? [launch_latency $start $side] : "-"}]
        puts $out [join [concat [incr rank] [lreplace $row 10 10 $latency]] \t]
    }
    if {!$rank} { puts $out "none" }
}

# Worst slack of a group of paths, "none" where no path is constrained
proc bound {title side args} {
    global out
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    set best ""
    foreach end $ends {
        if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
    }
    if {$best eq ""} {
        puts $out [join [list $title $side none - -] \t]
        return
    }
    puts $out [join [list $title $side [ps [$best slack]] [label [start_pin $best]] [label [$best pin]]] \t]
}

if {[info exists ::env(SETUP)] && $::env(SETUP) eq "1"} {
    endpoint_table "worst $count setup endpoints" max [worst max $count]
}
if {[info exists ::env(HOLD)] && $::env(HOLD) eq "1"} {
    endpoint_table "worst $count hold endpoints" min [worst min $count]
}

if {[info exists ::env(BOUNDS)] && $::env(BOUNDS) eq "1"} {
    puts $out "\n## bounds and ports"
    puts $out [join {group check slack_ps startpoint endpoint} \t]
    set crossings {
        orxa_clk core_clk core_clk orxa_clk orxb_clk core_clk core_clk orxb_clk
        ring_clk core_clk core_clk ring_clk
    }
    foreach {from to} $crossings {
        bound "crossing $from to $to" max -from [get_clocks $from] -to [get_clocks $to]
    }
    foreach port {core_rst_n orxa_rst_n orxb_rst_n ring_rst_n} {
        bound "reset $port" max -from [get_ports $port]
    }
    foreach {group ports} {
        "lane A inputs"  {orxa_i[*] orxa_q[*] orxa_valid}
        "lane B inputs"  {orxb_i[*] orxb_q[*] orxb_valid}
        "ref inputs"     {ref_*}
        "ring inputs"    {ring_in_*}
    } {
        bound $group max -from [get_ports $ports]
        bound $group min -from [get_ports $ports]
    }
    foreach {group ports} {
        "coef outputs"   {coef_*}
        "ring outputs"   {ring_out_*}
    } {
        bound $group max -to [get_ports $ports]
        bound $group min -to [get_ports $ports]
    }
}

close $out
puts "wrote $::env(REPORT)"
