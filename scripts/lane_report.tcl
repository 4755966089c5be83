# ============================================================================
# lane_report.tcl : lane windows and core clock tree at one corner
# ============================================================================
# Arrivals are taken midway between early and late, which cancels the
# SDC's symmetric derates and leaves the tree's own spread.

suppress_message STA 1212

foreach name {CORNER LIBS LEFS SDC RESULT DETAIL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
set corner $::env(CORNER)
set limits [dict create lane_insertion 150.0 lane_spread 60.0 core_insertion 350.0 core_skew 80.0]
set lanes  [dict create A {orxa_clk {orxa_i[*] orxa_q[*] orxa_valid}} B {orxb_clk {orxb_i[*] orxb_q[*] orxb_valid}}]
set ram_clock_pins {clk rclk wclk}

# ============================================================================
# Design and parasitics
# ============================================================================
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} { puts "FAIL inputs: no DEF"; exit 1 }
read_def $::env(DEF)
set source "DEF [file tail $::env(DEF)]"

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} { puts "FAIL inputs: no SPEF $::env(SPEF)"; exit 1 }

    # Names in a flat layout hold slashes, so its SPEF divides the path with
    # another character, which the reader must use too
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
    if {$divider eq ""} { puts "FAIL inputs: no DIVIDER in $::env(SPEF)"; exit 1 }
    sta::set_path_divider $divider
    read_spef $::env(SPEF)
    sta::set_path_divider /

    # Outputs that drive nothing (unused SRAM bits, adder carries) need no
    # parasitics, and every other driver must have them
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        puts "FAIL inputs: annotation report not understood"
        exit 1
    }
    set unannotated {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { lappend unannotated $name; continue }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $ports]} { lappend unannotated $name }
    }
    if {[llength $unannotated]} {
        puts "FAIL inputs: [llength $unannotated] loaded drivers have no parasitics in $::env(SPEF), first [lrange $unannotated 0 4]"
        exit 1
    }
    set parasitics "from SPEF $::env(SPEF)"
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {[info exists ::env(CLOCK_WIRE_LAYERS)] && $::env(CLOCK_WIRE_LAYERS) ne ""} {
        set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)
    }
    if {[info exists ::env(ESTIMATE_SPEF)]} {
        estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
    } else {
        estimate_parasitics -placement
    }
    set parasitics "ESTIMATED from placement"
} else {
    puts "FAIL inputs: no SPEF, and ESTIMATE is not 1"
    exit 1
}

# Port budgets in the SDC follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Helpers
# ============================================================================
proc ps {seconds} { expr {$seconds * 1e12} }

# Pin properties come in the libraries' unit, which must be ps. An
# unreached pin reads about 1e30.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} { puts "FAIL inputs: time unit [sta::unit_scale time] s, not 1 ps"; exit 1 }

proc midway {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e9 || abs($early) > 1e9} { return "" }
    expr {($early + $late) / 2.0}
}

proc clock_pin_of {data_pin} {
    set inst [get_cells -of_objects $data_pin]
    foreach name {CLK clk} {
        set pin [get_pins -quiet [get_full_name $inst]/$name]
        if {[llength $pin]} { return $pin }
    }
    return ""
}

# Data delay from the port to each first flop, by the paths that the lane
# clock captures
proc first_flops {port clock side} {
    set found {}
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_name [$end target_clk]] ne $clock} continue
        set path  [$end path]
        set start [[$path start_path] arrival]
        dict set found [get_full_name [$end pin]] [ps [expr {[$end data_arrival_time] - $start}]]
    }
    return $found
}

set results {}
set failures 0

proc result {item value limit where} {
    global results failures corner
    set status [expr {$value <= $limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} { incr failures }
    lappend results [join [list $corner $item [format %.1f $value] [format %.1f $limit] $status $where] \t]
}

set detail [open $::env(DETAIL) w]
puts $detail "# corner\tlane\tport\tfirst flop pin\tdata ps\tclock ps\tdata minus clock ps"

# ============================================================================
# Lanes
# ============================================================================
dict for {lane setting} $lanes {
    lassign $setting clock patterns
    set ports [get_ports $patterns]
    if {![llength $ports]} { puts "FAIL lane $lane: no ports $patterns"; exit 1 }

    set insertions {}
    set windows {}
    foreach port $ports {
        set late  [first_flops $port $clock max]
        set early [first_flops $port $clock min]
        if {![dict size $late]} { puts "FAIL lane $lane: [get_full_name $port] reaches no $clock flop"; exit 1 }
        dict for {data_pin data_late} $late {
            if {![dict exists $early $data_pin]} { puts "FAIL lane $lane: no early path to $data_pin"; exit 1 }
            set data [expr {($data_late + [dict get $early $data_pin]) / 2.0}]
            set clock_pin [clock_pin_of [get_pins $data_pin]]
            if {$clock_pin eq ""} { puts "FAIL lane $lane: $data_pin has no clock pin"; exit 1 }
            set arrival [midway $clock_pin]
            if {$arrival eq ""} { puts "FAIL lane $lane: $data_pin has no clock arrival"; exit 1 }
            lappend insertions [list $arrival [get_full_name $clock_pin]]
            lappend windows [list [expr {$data - $arrival}] [get_full_name $port]]
            puts $detail [join [list $corner $lane [get_full_name $port] $data_pin \
                [format %.1f $data] [format %.1f $arrival] [format %.1f [expr {$data - $arrival}]]] \t]
        }
    }
    set worst [lindex [lsort -real -decreasing -index 0 $insertions] 0]
    result "lane $lane clock insertion" [lindex $worst 0] [dict get $limits lane_insertion] [lindex $worst 1]

    set sorted [lsort -real -index 0 $windows]
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    result "lane $lane data minus clock spread" [expr {[lindex $high 0] - [lindex $low 0]}] \
        [dict get $limits lane_spread] "[lindex $low 1] [format %.1f [lindex $low 0]] to [lindex $high 1] [format %.1f [lindex $high 0]]"
}

# ============================================================================
# Core clock
# ============================================================================
set sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
set ram_pins {}
foreach ram [get_cells -filter "ref_name =~ fake*"] {
    foreach name $ram_clock_pins {
        set pin [get_pins -quiet [get_full_name $ram]/$name]
        if {[llength $pin]} { lappend ram_pins $pin }
    }
}
if {[llength $ram_pins] != 16} { puts "FAIL core clock: [llength $ram_pins] SRAM clock pins, expected 16"; exit 1 }

set arrivals {}
foreach pin [concat $sinks $ram_pins] {
    set arrival [midway $pin]
    if {$arrival eq ""} { puts "FAIL core clock: no arrival at [get_full_name $pin]"; exit 1 }
    lappend arrivals [list $arrival [get_full_name $pin]]
}
set sorted [lsort -real -index 0 $arrivals]
set early [lindex $sorted 0]
set late  [lindex $sorted end]
result "core_clk insertion" [lindex $late 0] [dict get $limits core_insertion] [lindex $late 1]
result "core_clk skew" [expr {[lindex $late 0] - [lindex $early 0]}] [dict get $limits core_skew] \
    "[llength $sinks] registers and [llength $ram_pins] SRAM clock pins, earliest [lindex $early 1] [format %.1f [lindex $early 0]]"
close $detail

# ============================================================================
# Result
# ============================================================================
set out [open $::env(RESULT) w]
puts $out "# $corner: $source, parasitics $parasitics"
puts $out [join $results \n]
close $out
puts "$corner: $source, parasitics $parasitics"
foreach row $results { puts $row }
exit 0
