# ============================================================================
# sram_clocks.tcl : SRAM clock pins hung on the register tree
# ============================================================================
# The pins were taken off core_clk before the tree (clock_trunk.tcl). SRAMs
# side by side form a group, and each group gets a branch of its own from
# the trunk's root: a chain of buffers, the first beside the root and the
# others at the group, then one buffer at each SRAM's clock pin. The chain grows until the SRAMs are clocked about
# SRAM_CLOCK_ADVANCE ps ahead of the mean register arrival at the slow
# corner. Every SRAM input needs 50 ps of hold while its setup has over
# 500 ps to spare, so the early clock takes the hold buffers off the SRAM
# inputs, and the read paths gain the same time.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set sram_buffer [$db findMaster $::env(SRAM_CLOCK_CELL)]
if {$sram_buffer eq "NULL"} { utl::error FLW 963 "no cell $::env(SRAM_CLOCK_CELL)" }

proc late {pin} { get_property $pin arrival_max_rise }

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
    lappend places [list $inst_name $x $y [[$sram getMaster] getName]]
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

    # The chain from the root, one stage more while the SRAMs come early
    set chain {}
    set feed  $root_net
    set place [list $root_x $root_y]
    while 1 {
        set stage [add_buffer sram_clock_${index}_chain_[llength $chain] $sram_buffer {*}$place]
        [$stage findITerm A] connect $feed
        set feed [[$stage findITerm Y] getNet]
        foreach leaf $leaves { [$leaf findITerm A] connect $feed }
        set place [list $group_x $group_y]
        lappend chain $stage
        estimate_parasitics -placement
        set arrivals [lmap leaf $leaves {
            late [lindex [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction == input"] 0]
        }]
        set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        if {$arrival >= $target - $::env(SRAM_CLOCK_STEP) / 2.0 || [llength $chain] >= 4} break
    }
    puts [format "SRAM clocks: group %d of %d SRAMs, %d chain buffers, arrives at %.1f ps, %+.1f from the aim" \
        $index [llength $group] [llength $chain] $arrival [expr {$arrival - $target}]]
}
