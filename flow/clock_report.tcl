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

# The specification's limits, in CLOCK_LIMITS as name and ps
set failures {}
proc judge {what value name} {
    global failures
    set limit [dict get $::env(CLOCK_LIMITS) $name]
    if {$value > $limit} {
        lappend failures [format "%s: %.1f ps, limit %s ps" $what $value $limit]
    }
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
    if {$clock eq "core_clk"} { set core_values $all }
}

# ============================================================================
# Spare flops
# ============================================================================
# A layout with spare modules names how many spare flops each clock must
# reach, in SPARE_CLOCK_FLOPS (clock:count ...)
if {[info exists ::env(SPARE_CLOCK_FLOPS)] && $::env(SPARE_CLOCK_FLOPS) ne ""} {
    puts $report ""
    foreach entry $::env(SPARE_CLOCK_FLOPS) {
        lassign [split $entry :] clock expected
        set values {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {![string match $::env(SPARE_PREFIX)* [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
            set value [latency $pin]
            if {$value ne ""} { lappend values $value }
        }
        if {[llength $values]} {
            lassign [stats $values] low mean high
            puts $report [format "spare flops on %-9s %4d, arrival %6.1f to %6.1f" $clock [llength $values] $low $high]
        } else {
            puts $report [format "spare flops on %-9s %4d" $clock 0]
        }
        if {[llength $values] != $expected} {
            lappend failures "spare flops on $clock: [llength $values] with a propagated arrival, $expected expected"
        }
    }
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
# SRAM clock pins: on a clock net, or behind a clock gate of their own
proc gate_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            return [[$other getInst] getName]
        }
    }
    return ""
}

set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} continue
        set gate [gate_of $iterm]
        if {$gate eq "" && [[$iterm getNet] getSigType] ne "CLOCK"} continue
        lappend sram_pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $gate]
    }
}

puts $report ""
puts $report [format "%-44s %8s %8s  %s" "SRAM clock pin" latency "to mean" "clock gate"]
set core_mean [dict get $means core_clk]
set sram_values {}
set gated 0
foreach entry $sram_pins {
    lassign $entry pin gate
    if {$gate ne ""} { incr gated }
    set value [latency $pin]
    if {$value eq ""} {
        puts $report [format "%-44s %8s" [get_full_name $pin] unclocked]
        lappend failures "[get_full_name $pin] has no clock arrival"
        continue
    }
    lappend sram_values $value
    puts $report [format "%-44s %8.1f %8.1f  %s" [get_full_name $pin] $value [expr {$value - $core_mean}] $gate]
}
puts $report [format "SRAM clock pins: %d, %d of them behind a clock gate of their own" [llength $sram_pins] $gated]
if {[info exists ::env(SRAM_GATED_PINS)] && $::env(SRAM_GATED_PINS) ne "" && $gated != $::env(SRAM_GATED_PINS)} {
    lappend failures "$gated SRAM clock pins behind their own clock gates, $::env(SRAM_GATED_PINS) expected"
}

# Registers and SRAM pins together
if {[llength $sram_values]} {
    lassign [stats [concat $core_values $sram_values]] low mean high
    puts $report [format "core_clk registers and SRAM pins: %8.1f to %8.1f, spread %6.1f" $low $high [expr {$high - $low}]]
}
lassign [stats [concat $core_values $sram_values]] low mean high
judge "core_clk insertion" $high core_insertion
judge "core_clk skew over registers and SRAM pins" [expr {$high - $low}] core_skew

# ============================================================================
# Registers at ports
# ============================================================================
# ref_* and coef_* registers against the core mean, and for each lane the
# spread of data arrival less clock arrival at its pin registers
puts $report ""

# Registers that a port reaches, or that reach it, across buffers and at
# most so many levels of logic
proc port_registers {bterm {levels 4}} {
    set found {}
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [list [$bterm getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDF* [$master getName]]} {
                lappend found [list $inst [[$iterm getMTerm] getName]]
                continue
            }
            set level [expr {[regexp {^(BUF|HB)} [$master getName]] ? $depth : $depth + 1}]
            if {[$master isBlock] || $level > $levels} continue
            foreach next [$inst getITerms] {
                if {[$next getNet] eq "NULL" || [$next isSpecial]} continue
                if {$inward ? [$next isOutputSignal] : [$next isInputSignal]} {
                    lappend nets [list [$next getNet] $level]
                }
            }
        }
    }
    return $found
}

proc matching_ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend found $bterm }
    }
    return $found
}

foreach {label pattern} {ref ref_* coef coef_*} {
    set offsets {}
    set seen {}
    foreach bterm [matching_ports $pattern] {
        foreach entry [port_registers $bterm] {
            set inst [lindex $entry 0]
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            set value [latency [get_pins [$inst getName]/CLK]]
            if {$value ne ""} { lappend offsets [expr {$value - $core_mean}] }
        }
    }
    if {![llength $offsets]} {
        puts $report [format "%-6s registers: none found" $label]
        continue
    }
    lassign [stats $offsets] low mean high
    puts $report [format "%-6s registers: %4d, from %6.1f to %6.1f ps off the core mean" $label [llength $offsets] $low $high]
}

# Lane pins reach their registers through buffers alone
foreach lane {a b} {
    set offsets {}
    set clocks  {}
    foreach pattern [list orx${lane}_i* orx${lane}_q* orx${lane}_valid] {
        foreach bterm [matching_ports $pattern] {
            set entries [port_registers $bterm 0]
            if {![llength $entries]} {
                lappend failures "lane $lane: [$bterm getName] reaches no register through buffers alone"
            }
            foreach entry $entries {
                lassign $entry inst pin_name
                set data  [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise]
                set clock [latency [get_pins [$inst getName]/CLK]]
                if {$data eq "" || $clock eq ""} continue
                lappend offsets [expr {$data - $clock}]
                lappend clocks $clock
            }
        }
    }
    if {![llength $offsets]} {
        lappend failures "lane $lane: no pin register found"
        continue
    }
    lassign [stats $offsets] low mean high
    set insertion [tcl::mathfunc::max {*}$clocks]
    puts $report [format "lane %s: %3d pin registers, data less clock %6.1f to %6.1f ps (spread %5.1f), clock insertion up to %6.1f" \
        $lane [llength $offsets] $low $high [expr {$high - $low}] $insertion]
    judge "lane $lane clock insertion" $insertion lane_insertion
    judge "lane $lane data less clock spread" [expr {$high - $low}] lane_spread
}

# ============================================================================
# Verdict
# ============================================================================
puts $report ""
foreach failure $failures {
    puts $report "FAIL $failure"
}
if {![llength $failures]} {
    puts $report "PASS every clock limit at $::env(CORNER)"
}
close $report
if {[llength $failures]} { exit 1 }
