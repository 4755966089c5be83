# ============================================================================
# eco.tcl : release 1.1 logic change on the routed base layout
# ============================================================================

foreach name {BASE_ODB BASE_SDC PATCH CHAINS_IN CHAINS_OUT RESULT_ODB REPORT
              SLOW_LIBS FAST_LIBS PLATFORM_DIR SCAN_CHAIN FILL_CELLS} {
    if {![info exists ::env($name)]} { utl::error ECO 1 "$name is not set" }
}

proc note {message} {
    puts "eco: $message"
    puts $::report_file "$message"
}
set report_file [open $::env(REPORT) w]

# ============================================================================
# Base layout
# ============================================================================
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(BASE_ODB)
read_sdc $::env(BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Base cells and their placement status, so that none of them moves
set base_status {}
foreach inst [$block getInsts] {
    dict set base_status [$inst getName] [$inst getPlacementStatus]
}
note "base cells: [dict size $base_status]"

# ============================================================================
# Logic patch
# ============================================================================
# The patch names base nets and instances as the base netlist writes them;
# ports are found by their terminals. Clock pins are joined to a leaf of
# their clock further down. A new load on an input port goes behind the
# port's own input buffer, so the pin's load seen by the chip stays as the
# base's.
set new_insts {}
set touched_nets {}
set clock_pins {}
set removed_names {}

proc base_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
        set loads [$net getITerms]
        if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1} {
            set buffer [[lindex $loads 0] getInst]
            if {[string match BUF* [[$buffer getMaster] getName]]} {
                return [[$buffer findITerm Y] getNet]
            }
        }
        return $net
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 2 "net $name of the patch is not in the base" }
    return $net
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { utl::error ECO 3 "net $name exists already" }
    lappend ::touched_nets [odb::dbNet_create $::block $name]
}

proc eco_cell {name master_name connections} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} { utl::error ECO 4 "no master $master_name" }
    if {[$::block findInst $name] ne "NULL"} { utl::error ECO 5 "instance $name exists already" }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { utl::error ECO 6 "$master_name has no pin $pin" }
        if {[lindex $net_name 0] eq "clock"} {
            lappend ::clock_pins [list $iterm [lindex $net_name 1]]
            continue
        }
        set net [base_net $net_name]
        $iterm connect $net
        lappend ::touched_nets $net
    }
    lappend ::new_insts $inst
}

proc eco_reconnect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error ECO 7 "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [base_net $net_name]
    $iterm connect $net
    lappend ::touched_nets $net $old
}

proc eco_remove {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error ECO 8 "no instance $inst_name" }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend ::touched_nets $net }
    }
    lappend ::removed_names $inst_name
    odb::dbInst_destroy $inst
}

global_route -start_incremental

source $::env(PATCH)
note "logic patch: [llength $new_insts] cells added, [llength $removed_names] removed"

# Nets that the removed gates leave without a driver or a load
set deleted_nets 0
foreach net [lsort -unique $touched_nets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr deleted_nets
    }
}
set touched_nets [lmap net [lsort -unique $touched_nets] {
    expr {[catch {$net getName}] ? [continue] : $net}
}]
note "nets left empty and deleted: $deleted_nets"

# ============================================================================
# Placement of the new cells
# ============================================================================
# Each new cell goes to the mean of the cells that it connects to, over nets
# of at most 16 pins (clock and scan enable nets are left out). Nets from a
# port, directly or through its input buffer, are not counted, so the
# synchronizers sit by the register bank and the long wire is the pin's. Cells that connect only to new cells take
# the mean of those, in a few rounds.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc from_port {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} { return 1 }
    }
    return 0
}

set targets {}
foreach inst $new_insts { dict set targets [$inst getName] {} }
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {[llength [$net getITerms]] > 16 || [from_port $net]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set name [$other_inst getName]
                if {[dict exists $targets $name]} {
                    set point [dict get $targets $name]
                    if {$point eq {}} continue
                } else {
                    set point [centre $other_inst]
                }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            dict set targets [$inst getName] [list \
                [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}

# Filler cells are taken out while the new cells are legalized, and put back
# where no new cell landed, under their own names
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                             [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    }
}
note "fillers taken out: [llength $fillers]"

proc restore_fillers {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_status [$inst getName]]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set removed {}
    foreach filler $::fillers {
        lassign $filler name master_name x y orient status
        set master [$::db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set overlap 0
        foreach box $boxes {
            lassign $box bx by bx_max by_max
            if {$x < $bx_max && $x_max > $bx && $y < $by_max && $y_max > $by} { set overlap 1; break }
        }
        if {$overlap} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $::block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    return $removed
}

foreach inst $new_insts {
    set point [dict get $targets [$inst getName]]
    if {$point eq {}} { utl::error ECO 9 "[$inst getName] connects to no placed cell" }
    lassign $point x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Only new cells may move: every base cell is locked while the placer
# legalizes, and gets its own status back after
proc legalize {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::base_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_status $name]} { $inst setPlacementStatus [dict get $::base_status $name] }
    }
}
legalize

# ============================================================================
# Scan
# ============================================================================
# The new flops join their domain's chain ahead of the nearest flop of that
# chain, never after its last flop, so the chain still ends on the flop that
# its domain's reset clears. SDFH drives QN alone, which feeds the next SI.
set chain_rows {}
set chain_order {}
set chains_in [open $::env(CHAINS_IN)]
foreach line [split [read $chains_in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        if {$line ne ""} { lappend chain_rows $line }
        continue
    }
    lassign [split $line \t] chain clock position name master
    if {$chain == $::env(SCAN_CHAIN)} { lappend chain_order [list $name $clock $master] }
}
close $chains_in
set scan_clock [lindex $chain_order 0 1]

set new_flops {}
foreach inst $new_insts {
    if {[$inst findITerm SI] ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}

proc chain_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { utl::error ECO 10 "chain flop $name is not in the layout" }
    return $inst
}

# The flop of the chain nearest the new flops, not the last one
lassign {0 0} sx sy
foreach flop $new_flops {
    lassign [centre $flop] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
}
set sx [expr {$sx / [llength $new_flops]}]
set sy [expr {$sy / [llength $new_flops]}]
set best -1
set best_distance 0
for {set position 0} {$position < [llength $chain_order] - 1} {incr position} {
    lassign [centre [chain_inst [lindex $chain_order $position 0]]] x y
    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$best < 0 || $distance < $best_distance} {
        set best $position
        set best_distance $distance
    }
}
set next_flop [chain_inst [lindex $chain_order $best 0]]
set previous_net [[$next_flop findITerm SI] getNet]
set scan_enable [[$next_flop findITerm SE] getNet]

# New flops ordered by a walk from the previous flop's side
set ordered {}
set rest $new_flops
lassign [centre [[lindex [$previous_net getITerms] 0] getInst]] px py
while {[llength $rest]} {
    set pick 0
    set pick_distance -1
    set index 0
    foreach flop $rest {
        lassign [centre $flop] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$pick_distance < 0 || $distance < $pick_distance} {
            set pick $index
            set pick_distance $distance
        }
        incr index
    }
    set flop [lindex $rest $pick]
    lappend ordered $flop
    set rest [lreplace $rest $pick $pick]
    lassign [centre $flop] px py
}

[$next_flop findITerm SI] disconnect
set chain_net $previous_net
foreach flop $ordered {
    [$flop findITerm SI] connect $chain_net
    [$flop findITerm SE] connect $scan_enable
    lappend touched_nets $chain_net $scan_enable
    set chain_net [[$flop findITerm QN] getNet]
}
[$next_flop findITerm SI] connect $chain_net
lappend touched_nets $chain_net

set new_order {}
for {set position 0} {$position < [llength $chain_order]} {incr position} {
    if {$position == $best} {
        foreach flop $ordered { lappend new_order [list [$flop getName] $scan_clock [[$flop getMaster] getName]] }
    }
    lappend new_order [lindex $chain_order $position]
}
note "chain $::env(SCAN_CHAIN): [llength $ordered] flops joined ahead of position $best ([lindex $chain_order $best 0]), now [llength $new_order] flops, last [lindex $new_order end 0]"

set chains_in [open $::env(CHAINS_IN)]
set chains_out [open $::env(CHAINS_OUT) w]
puts $chains_out "# chain\tclock\tposition\tinstance\tmaster"
puts $chains_out "# rewritten by the release 1.1 change: chain $::env(SCAN_CHAIN) takes [llength $ordered] new flops"
foreach line [split [read $chains_in] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] chain
    if {$chain != $::env(SCAN_CHAIN)} { puts $chains_out $line }
}
set position 0
foreach row $new_order {
    lassign $row name clock master
    puts $chains_out "$::env(SCAN_CHAIN)\t$clock\t$position\t$name\t$master"
    incr position
}
close $chains_in
close $chains_out

# ============================================================================
# Clock
# ============================================================================
# Each new flop hangs on the leaf of its clock whose driver is nearest
proc leaf_nets {clock} {
    set leaves {}
    foreach net [$::block getNets] {
        if {[string match "clknet_leaf_*_$clock" [$net getName]]} { lappend leaves $net }
    }
    return $leaves
}

foreach item $clock_pins {
    lassign $item iterm clock
    set leaves [leaf_nets $clock]
    if {![llength $leaves]} { utl::error ECO 11 "no leaf net of $clock" }
    lassign [centre [$iterm getInst]] x y
    set best_net {}
    set best_distance -1
    foreach net $leaves {
        set driver [lindex [lmap t [$net getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0]
        lassign [centre [$driver getInst]] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_net $net
            set best_distance $distance
        }
    }
    $iterm connect $best_net
    lappend touched_nets $best_net
    note "[[$iterm getInst] getName] clocked from [$best_net getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its driver"
}

# ============================================================================
# Supplies
# ============================================================================
proc connect_supplies {insts} {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} { $iterm connect [$::block findNet VDD] }
            if {$type eq "GROUND"} { $iterm connect [$::block findNet VSS] }
        }
    }
}
connect_supplies $new_insts

global_route -end_incremental

# ============================================================================
# Repair on the touched nets
# ============================================================================
# Everything else is held as it is, so repair can only buffer and size the
# new cells and the nets that the change touched
estimate_parasitics -global_routing
set touched_names [lsort -unique [lmap net $touched_nets { $net getName }]]
set new_names [lmap inst $new_insts { $inst getName }]

foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -sorted -exact $touched_names [$net getName]] < 0} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0} { $inst setDoNotTouch 1 }
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 15 -allow_setup_violations
set repaired {}
foreach inst [$block getInsts] {
    if {![dict exists $base_status [$inst getName]] && [lsearch -exact $new_names [$inst getName]] < 0} {
        lappend repaired $inst
    }
}
connect_supplies $repaired
legalize
global_route -end_incremental
foreach net [$block getNets] { if {![$net isSpecial]} { $net setDoNotTouch 0 } }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
note "repair: [llength $repaired] buffers added"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Routing and fill
# ============================================================================
# Every net whose pins changed is routed anew
set rerouted 0
foreach inst $repaired { foreach iterm [$inst getITerms] { lappend touched_nets [$iterm getNet] } }
foreach net [lsort -unique $touched_nets] {
    if {[catch {$net isSpecial} special] || $special} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
note "wires removed for routing anew: $rerouted"

set fillers_removed [restore_fillers]
note "fillers removed under new cells: [llength $fillers_removed]"
foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name]} { $inst setPlacementStatus [dict get $base_status $name] }
}
check_placement
detailed_route -droute_end_iter 64 -verbose 1
write_db $::env(RESULT_ODB)
close $report_file
