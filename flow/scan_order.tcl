# ============================================================================
# scan_order.tcl : chains restitched in clock tree order
# ============================================================================
# Stitched by location before the tree, a chain hops between leaf nets at
# random, and every hop carries the skew between two branches. Each chain
# keeps its flops, but now runs through them leaf net by leaf net, so that
# most shift paths start and end on one leaf and meet hold without padding.
# The new order of every chain replaces that in scan_chains.tsv.

set block [ord::get_db_block]

proc chain_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest neighbour walk through a group, from a point
proc walk {flops x y} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            lassign [lrange $flop 2 3] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        lassign [lrange $flop 2 3] x y
    }
    return $order
}

# ============================================================================
# Chains as stitched
# ============================================================================
# Each chain is traced back from its scan_out port along SI, through the
# buffers that placement may have put on it
set ::chain_buffers {}
proc source_flop {net} {
    for {set hops 0} {$hops < 16} {incr hops} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return NULL }
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { return $inst }
        if {![is_buffer $inst]} { return NULL }
        lappend ::chain_buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

set clocks {}
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] clock count
    lappend clocks {*}[lrepeat $count $clock]
}

set chains {}
for {set index 0} {$index < [llength $clocks]} {incr index} {
    set scan_in  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    set inst [source_flop $scan_out]
    while {$inst ne "NULL"} {
        set flops [linsert $flops 0 $inst]
        set net [[$inst findITerm SI] getNet]
        if {$net eq $scan_in} break
        set inst [source_flop $net]
    }
    if {$inst eq "NULL" || [llength $flops] < 2} {
        utl::error FLW 970 "chain $index does not trace back from scan_out\[$index\] to scan_in\[$index\]"
    }
    set position 0
    dict set chains $index [lmap flop $flops { list [incr position] [lindex $clocks $index] $flop }]
}

# ============================================================================
# New order
# ============================================================================
# Leaf groups are visited as the chains ran before: up the west half of the
# strip and down the east half, by the centre of each group. The last flop
# stays last, since stitching chose it as one that reset clears and as no
# synchronizer's first stage.
set rows {}
set hops 0
dict for {index entries} $chains {
    set entries [lsort -integer -index 0 $entries]
    set clock   [lindex $entries 0 1]
    set last    [lindex $entries end 2]

    set groups {}
    foreach entry [lrange $entries 0 end-1] {
        set inst [lindex $entry 2]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend groups $leaf [concat [list [$inst getName] $inst] [chain_centre $inst]]
    }
    set centres {}
    dict for {leaf flops} $groups {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
            incr sum_x [lindex $flop 2]
            incr sum_y [lindex $flop 3]
        }
        lappend centres [list $leaf [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    }
    set by_x [lsort -integer -index 1 [lsort -index 0 $centres]]
    set half [expr {[llength $by_x] / 2}]
    set visits [concat \
        [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    lassign [chain_centre [lindex [$scan_in getBPins] 0]] x y
    set order {}
    foreach visit $visits {
        set part [walk [dict get $groups [lindex $visit 0]] $x $y]
        lappend order {*}[lmap flop $part { lindex $flop 1 }]
        lassign [lrange [lindex $part end] 2 3] x y
    }
    lappend order $last
    incr hops [llength $visits]

    # Stitch
    set previous [$scan_in getNet]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        lappend rows [join [list $index $clock $position [$inst getName] [[$inst getMaster] getName]] \t]
        incr position
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set out_buffer [[driver_of [$scan_out getNet]] getInst]
    [$out_buffer findITerm A] connect $previous
    puts [format "Scan order: chain %2d  %-9s %5d flops in %4d leaf groups" $index $clock [llength $order] [llength $visits]]
}

# Buffers of the old order that now drive nothing
set removed 0
foreach buffer [lsort -unique $::chain_buffers] {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
}
puts "Scan order: [llength $rows] flops, $hops leaf groups in all, $removed buffers of the old order removed"

set table [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $table "# chain\tclock\tposition\tinstance\tmaster"
puts $table "# position 0 takes scan_in\[chain\] on SI; the last position drives scan_out\[chain\] through one buffer"
puts $table "# restitched after the clock tree by scan_order.tcl"
puts $table [join $rows \n]
close $table
