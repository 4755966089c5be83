# ============================================================================
# sram_clocks.tcl : SRAM clock pins hung on the register tree
# ============================================================================
# The pins were taken off core_clk before the tree (clock_trunk.tcl). SRAMs
# side by side form a group, and each group gets a branch of its own from
# the trunk's root: a chain of buffers, the first beside the root and the
# others at the group, then one buffer at each SRAM's clock pin. The chain
# has the number of stages, and the pin buffers the size, that clocks the
# SRAMs closest to SRAM_CLOCK_ADVANCE ps ahead of the mean register arrival
# at the slow corner. Every SRAM input needs 50 ps of hold while its setup has over
# 500 ps to spare, so the early clock takes the hold buffers off the SRAM
# inputs, and the read paths gain the same time. The advance is held under
# the 80 ps that the specification allows between registers and SRAM pins.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set sram_buffer [$db findMaster [lindex $::env(SRAM_CLOCK_CELLS) 0]]
if {$sram_buffer eq "NULL"} { utl::error FLW 963 "no cell [lindex $::env(SRAM_CLOCK_CELLS) 0]" }

proc late {pin} { get_property $pin arrival_max_rise }

# The SRAM that a recorded pin clocks: the instance itself, or the one
# behind its clock gate
proc clocked_sram {inst} {
    if {[[$inst getMaster] isBlock]} { return $inst }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getInst] }
    }
}

# The SRAM pin behind a leaf pin, through its clock gate if it has one
proc sram_pin {pin} {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { return $pin }
    set gated [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
    lindex [get_pins -of_objects $gated -filter "direction == input"] 0
}

# ============================================================================
# Aim
# ============================================================================
estimate_parasitics -placement
set sum 0.0
set count 0
foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [late $pin]}]
    incr count
}
set mean   [expr {$sum / $count}]
set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE)}]
puts [format "SRAM clocks: registers arrive at %.1f ps on average, SRAMs aimed at %.1f" $mean $target]

# ============================================================================
# Groups
# ============================================================================
set sram_pins [odb::dbStringProperty_find $block sram_clock_pins]
if {$sram_pins eq "NULL"} { utl::error FLW 962 "the SRAM clock pins were not recorded before the tree" }
set by_sram {}
foreach entry [$sram_pins getValue] {
    lassign $entry inst_name pin_name
    dict lappend by_sram $inst_name $pin_name
}

# SRAMs of one kind whose clock pins lie within SRAM_CLOCK_SPAN um of the
# group's first along the edge share a group
set places {}
dict for {inst_name pin_names} $by_sram {
    set sram [$block findInst $inst_name]
    lassign [centre_of [[$sram findITerm [lindex $pin_names 0]] getBBox]] x y
    lappend places [list $inst_name $x $y [[[clocked_sram $sram] getMaster] getName]]
}
set groups {}
set group {}
foreach place [lsort -integer -index 1 $places] {
    if {[llength $group] && ([lindex $place 3] ne [lindex $group 0 3]
                             || [lindex $place 1] - [lindex $group 0 1] > $::env(SRAM_CLOCK_SPAN) * $dbu)} {
        lappend groups $group
        set group {}
    }
    lappend group $place
}
lappend groups $group

# ============================================================================
# Branches
# ============================================================================
set root_net [$block findNet core_clk_root]
set below    [expr {round(2.5 * $dbu)}]
lassign [centre_of [[$block findInst core_clk_trunk_1] getBBox]] root_x root_y

proc add_buffer {name master x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Mean late arrival at the SRAM pins of a group
proc group_arrival {leaves} {
    estimate_parasitics -placement
    set arrivals [lmap leaf $leaves {
        late [sram_pin [lindex [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction == input"] 0]]
    }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set index 0
foreach group $groups {
    incr index
    set sum_x 0
    set low_y ""
    foreach place $group {
        incr sum_x [lindex $place 1]
        set low_y [expr {$low_y eq "" ? [lindex $place 2] : min($low_y, [lindex $place 2])}]
    }
    set group_x [expr {$sum_x / [llength $group]}]
    set group_y [expr {$low_y - 2 * $below}]

    # One buffer at each SRAM
    set leaves {}
    foreach place $group {
        lassign $place inst_name x y
        set buffer [add_buffer sram_clock_${index}_[llength $leaves] $sram_buffer $x [expr {$y - $below}]]
        set net [[$buffer findITerm Y] getNet]
        foreach pin_name [dict get $by_sram $inst_name] {
            [[$block findInst $inst_name] findITerm $pin_name] connect $net
        }
        lappend leaves $buffer
    }

    # The chain from the root grows while the SRAMs come early, and its last
    # stage goes again if the group then lies further from the aim
    set chain {}
    set feed  $root_net
    set place [list $root_x $root_y]
    set last  ""
    while 1 {
        set stage [add_buffer sram_clock_${index}_chain_[llength $chain] $sram_buffer {*}$place]
        [$stage findITerm A] connect $feed
        set feed [[$stage findITerm Y] getNet]
        foreach leaf $leaves { [$leaf findITerm A] connect $feed }
        lappend chain $stage
        set place [list $group_x $group_y]
        set arrival [group_arrival $leaves]
        if {$last ne "" && abs($arrival - $target) > abs($last - $target)} {
            set feed [[$stage findITerm A] getNet]
            foreach leaf $leaves { [$leaf findITerm A] connect $feed }
            set net [[$stage findITerm Y] getNet]
            odb::dbInst_destroy $stage
            odb::dbNet_destroy $net
            set chain [lrange $chain 0 end-1]
            set arrival $last
            break
        }
        if {$arrival >= $target || [llength $chain] >= 4} break
        set last $arrival
    }

    # A group still early takes weaker buffers at its pins, the one that
    # comes closest to the aim
    set best [list [expr {abs($arrival - $target)}] $sram_buffer $arrival]
    foreach name [lrange $::env(SRAM_CLOCK_CELLS) 1 end] {
        if {$arrival >= $target} break
        set master [$db findMaster $name]
        if {$master eq "NULL"} { utl::error FLW 965 "no cell $name" }
        foreach leaf $leaves { $leaf swapMaster $master }
        set trial [group_arrival $leaves]
        if {abs($trial - $target) < [lindex $best 0]} { set best [list [expr {abs($trial - $target)}] $master $trial] }
    }
    foreach leaf $leaves { $leaf swapMaster [lindex $best 1] }
    set arrival [group_arrival $leaves]
    puts [format "SRAM clocks: group %d of %d SRAMs, %d chain buffers, %s at the pins, arrives at %.1f ps, %+.1f from the aim" \
        $index [llength $group] [llength $chain] [[lindex $best 1] getName] $arrival [expr {$arrival - $target}]]
}
