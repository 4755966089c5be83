# ============================================================================
# clock_report.tcl : insertion, skew and port arrivals per clock
# ============================================================================
# Reads CHECK_ODB, LIBS, SDC and CORNER; SPEF when the layout is routed,
# placement estimates otherwise. Writes REPORT.

read_db $::env(CHECK_ODB)
foreach lib $::env(LIBS) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# Latency of a clock pin's rising edge, midway between early and late
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} { return "" }
    expr {($early + $late) / 2.0}
}

proc stats {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Group of a register: the clock gate that drives it, with indices
# folded, or ungated
proc group_of {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ungated
}

set report [open $::env(REPORT) w]
puts $report "Clock arrivals at $::env(CORNER), ps, midway between early and late"
puts $report ""

# ============================================================================
# Registers by clock and group
# ============================================================================
puts $report [format "%-10s %-44s %7s %8s %8s %8s %8s" clock group pins min mean max spread]
set means {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set groups {}
    set all {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        set value [latency $pin]
        if {$value eq ""} continue
        dict lappend groups [group_of $pin] $value
        lappend all $value
    }
    if {![llength $all]} {
        puts $report [format "%-10s no register with a propagated arrival" $clock]
        continue
    }
    dict for {group values} $groups {
        lassign [stats $values] low mean high
        puts $report [format "%-10s %-44s %7d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $values] $low $mean $high [expr {$high - $low}]]
    }
    lassign [stats $all] low mean high
    puts $report [format "%-10s %-44s %7d %8.1f %8.1f %8.1f %8.1f" $clock all [llength $all] $low $mean $high [expr {$high - $low}]]
    dict set means $clock $mean
}

# ============================================================================
# Trunk and SRAM clock pins
# ============================================================================
puts $report ""
set root [$block findInst core_clk_trunk_1]
foreach inst [$block getInsts] {
    if {[string match core_clk_trunk_* [$inst getName]]} {
        set pin [get_pins [$inst getName]/Y]
        puts $report [format "trunk %-38s %8.1f" [$inst getName]/Y [latency $pin]]
    }
}
puts $report ""
puts $report [format "%-44s %8s %8s" "SRAM clock pin" latency "to mean"]
set core_mean [dict get $means core_clk]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set value [latency $pin]
        if {$value eq ""} {
            puts $report [format "%-44s %8s" [get_full_name $pin] unclocked]
            continue
        }
        puts $report [format "%-44s %8.1f %8.1f" [get_full_name $pin] $value [expr {$value - $core_mean}]]
    }
}

# ============================================================================
# Registers at ports
# ============================================================================
# ref_* and coef_* registers against the core mean, and for each lane the
# spread of data arrival less clock arrival at its pin registers
puts $report ""
proc port_registers {direction ports} {
    set pins {}
    if {$direction eq "in"} {
        foreach end [get_fanout -from $ports -endpoints_only] {
            set inst [$end instance]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
            foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] { lappend pins $clock_pin }
        }
    } else {
        foreach start [get_fanin -to $ports -startpoints_only] {
            if {[get_property $start is_port]} continue
            set inst [$start instance]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
            foreach clock_pin [get_pins -of_objects $inst -filter "is_clock"] { lappend pins $clock_pin }
        }
    }
    lsort -unique $pins
}

foreach {label direction pattern} {ref in ref_* coef out coef_*} {
    set offsets {}
    foreach pin [port_registers $direction [get_ports $pattern]] {
        set value [latency $pin]
        if {$value ne ""} { lappend offsets [expr {$value - $core_mean}] }
    }
    if {![llength $offsets]} {
        puts $report [format "%-6s registers: none found" $label]
        continue
    }
    lassign [stats $offsets] low mean high
    puts $report [format "%-6s registers: %4d, from %6.1f to %6.1f ps off the core mean" $label [llength $offsets] $low $high]
}

foreach lane {a b} {
    set offsets {}
    foreach port [get_ports [list orx${lane}_i* orx${lane}_q* orx${lane}_valid]] {
        foreach end [get_fanout -from $port -endpoints_only] {
            if {[get_property $end direction] ne "input"} continue
            set inst [$end instance]
            set clock_pin [get_pins -of_objects $inst -filter "is_clock"]
            set data  [get_property $end arrival_max_rise]
            set clock [latency $clock_pin]
            if {$data eq "" || $clock eq ""} continue
            lappend offsets [expr {$data - $clock}]
        }
    }
    if {![llength $offsets]} {
        puts $report [format "lane %s: no pin register found" $lane]
        continue
    }
    lassign [stats $offsets] low mean high
    set insertion [dict get $means orx${lane}_clk]
    puts $report [format "lane %s: %3d pin registers, data less clock %6.1f to %6.1f ps (spread %5.1f), clock insertion %6.1f" \
        $lane [llength $offsets] $low $high [expr {$high - $low}] $insertion]
}
close $report
