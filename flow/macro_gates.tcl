# ============================================================================
# macro_gates.tcl : SRAM clock gates beside their clock pins
# ============================================================================
# Runs before global placement. Every clock gate whose gated net clocks an
# SRAM pin is fixed on the free site nearest to that pin, so that the gated
# net stays a few um long and the placer draws the enable logic to it.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {round(20.0 * $dbu)}]
set halo  [expr {round($::env(MACRO_GATE_HALO) * $dbu)}]

proc gated_macro_pin {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return "" }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} { lappend pins $iterm }
    }
    if {[llength $pins] != 1} { return "" }
    lindex $pins 0
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# ============================================================================
# Gates and their pins
# ============================================================================
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [gated_macro_pin $inst]
    if {$pin ne ""} { lappend gates [list $inst $pin] }
}
if {[llength $gates] != $::env(MACRO_GATE_COUNT)} {
    utl::error FLW 970 "[llength $gates] SRAM clock gates found, $::env(MACRO_GATE_COUNT) expected"
}

# The wrapper's gate cell drives a macro clock pin too slowly for the SRAM
# clock branches, so each gate takes MACRO_GATE_CELL
set gate_master [[ord::get_db] findMaster $::env(MACRO_GATE_CELL)]
if {$gate_master eq "NULL"} { utl::error FLW 972 "no cell $::env(MACRO_GATE_CELL)" }
foreach entry $gates {
    [lindex $entry 0] swapMaster $gate_master
}

# ============================================================================
# Occupied area
# ============================================================================
# Fixed cells (taps, macros with their halo) and hard placement blockages
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} continue
    set box  [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Nearest free site
# ============================================================================
# Sites within 20 um of the pin, in every row, by distance along the two
# routing directions
foreach entry $gates {
    lassign $entry gate pin
    set pin_box [$pin getBBox]
    set target_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set target_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width    [[$gate getMaster] getWidth]
    set near     {}
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x1 < $target_x - 2 * $reach || $x0 > $target_x + 2 * $reach} continue
        if {$y1 < $target_y - 2 * $reach || $y0 > $target_y + 2 * $reach} continue
        lappend near $box
    }

    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set height  [expr {[$row_box yMax] - [$row_box yMin]}]
        set dy      [expr {abs([$row_box yMin] + $height / 2 - $target_y)}]
        if {$dy <= $reach} { lappend rows [list $dy $row] }
    }

    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row
        if {$best ne "" && $dy >= [lindex $best 0]} break
        set row_box [$row getBBox]
        set row_y   [$row_box yMin]
        set height  [expr {[$row_box yMax] - $row_y}]
        set step    [$row getSpacing]
        set origin  [$row_box xMin]
        set count   [expr {[$row getSiteCount] - $width / $step}]
        set centre  [expr {round(($target_x - $width / 2.0 - $origin) / $step)}]
        for {set offset 0} {$offset * $step <= $reach} {incr offset} {
            if {$best ne "" && $dy + $offset * $step >= [lindex $best 0]} break
            foreach site [lsort -unique [list [expr {$centre - $offset}] [expr {$centre + $offset}]]] {
                if {$site < 0 || $site > $count} continue
                set x [expr {$origin + $site * $step}]
                if {[overlaps [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]] $near]} continue
                set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $row_y [$row getOrient]] }
            }
        }
    }
    if {$best eq ""} { utl::error FLW 971 "no free site within 20 um of [[$pin getInst] getName]/[[$pin getMTerm] getName]" }

    lassign $best cost x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus LOCKED
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + [[$gate getMaster] getHeight]}]]
    puts [format "Macro gate %-50s at (%8.3f, %8.3f), %5.2f um from %s/%s" [$gate getName] \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$cost / $dbu}] [[$pin getInst] getName] [[$pin getMTerm] getName]]
}
