# ============================================================================
# scan_stitch.tcl : scan chains by location, scan_en buffer tree
# ============================================================================
# Runs after the first global placement. Each chain stays in one clock
# domain and none ends on the first stage of a synchronizer. The order of
# every chain goes to scan_chains.tsv for the flush simulation: SDFH drives
# only QN, so each flop of a chain inverts once on the way to scan_out.

# The flow sources this file inside a procedure, so what the procedures
# below share lives in the global namespace
set db    [ord::get_db]
set block [ord::get_db_block]
set ::block $block

set buffer_master [$db findMaster $::env(SCAN_BUFFER_CELL)]
if {$buffer_master eq "NULL"} { utl::error FLW 940 "no cell $::env(SCAN_BUFFER_CELL)" }
set ::buffer_master $buffer_master

# ============================================================================
# Netlist tracing
# ============================================================================
proc is_scan_flop {inst} {
    regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

proc input_iterms {inst} {
    lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
    }] ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Driver of a net through buffers and inverters: {port NAME}, {inst INST}
# or {none}
proc source_of {net} {
    for {set hops 0} {$hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq "NULL"} { return none }
        set inst    [$driver getInst]
        set inputs  [input_iterms $inst]
        set is_wire [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
        if {!$is_wire || [llength $inputs] != 1} { return [list inst $inst] }
        set net [[lindex $inputs 0] getNet]
        if {$net eq "NULL"} { return none }
    }
    return none
}

# Clock port of a flop: through buffers, inverters and clock gates
proc clock_of {inst} {
    global clock_memo
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "" }
    set key [$net getName]
    if {[info exists clock_memo($key)]} { return $clock_memo($key) }
    set found ""
    for {set hops 0} {$hops < 64} {incr hops} {
        set source [source_of $net]
        if {[lindex $source 0] eq "port"} { set found [lindex $source 1]; break }
        if {[lindex $source 0] ne "inst"} break
        set gate [lindex $source 1]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} break
        set net [[$gate findITerm CLK] getNet]
        if {$net eq "NULL"} break
    }
    set clock_memo($key) $found
    return $found
}

# First stage of a synchronizer: its D comes from an asynchronous input or
# from a flop of another clock domain
proc is_first_stage {inst} {
    global async_inputs
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set source [source_of $net]
    switch [lindex $source 0] {
        port { return [expr {[lindex $source 1] in $async_inputs}] }
        inst {
            set driver [lindex $source 1]
            if {![is_scan_flop $driver]} { return 0 }
            return [expr {[clock_of $driver] ne [clock_of $inst]}]
        }
    }
    return 0
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# Flops by domain
# ============================================================================
set ::async_inputs $::env(SCAN_ASYNC_INPUTS)
array unset ::clock_memo

set domains {}
set counts  {}
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] clock count
    dict set domains $clock {}
    dict set counts  $clock $count
}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set clock [clock_of $inst]
    if {![dict exists $domains $clock]} {
        utl::error FLW 941 "[$inst getName] is clocked from '$clock', which has no scan chain"
    }
    dict lappend domains $clock [concat [list [$inst getName] $inst] [centre_of $inst]]
}

# ============================================================================
# Chain order
# ============================================================================
# A domain is cut into strips of equal flop count from west to east. Each
# strip runs north through its west half and back south through its east
# half, so both ends lie at the south edge where the scan ports are.
proc strip_order {flops} {
    set by_x [lsort -integer -index 2 [lsort -index 0 $flops]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -increasing -index 3 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 3 [lrange $by_x $half end]]
    concat $west $east
}

proc split_strips {flops count} {
    set by_x  [lsort -integer -index 2 [lsort -index 0 $flops]]
    set total [llength $by_x]
    set strips {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {($strip * $total) / $count}]
        set last  [expr {(($strip + 1) * $total) / $count - 1}]
        lappend strips [lrange $by_x $first $last]
    }
    return $strips
}

# The last flop of a chain drives scan_out: where it is a first stage, the
# nearest earlier flop that is not takes its place
proc fix_chain_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set at $last} {$at >= 0} {incr at -1} {
        if {![is_first_stage [lindex $chain $at 1]]} break
    }
    if {$at < 0} { utl::error FLW 942 "every flop of a chain is a synchronizer's first stage" }
    if {$at != $last} {
        set keep [lindex $chain $at]
        set chain [lreplace $chain $at $at [lindex $chain $last]]
        set chain [lreplace $chain $last $last $keep]
    }
    return $chain
}

set chains {}
dict for {clock flops} $domains {
    set count [dict get $counts $clock]
    if {[llength $flops] < $count} { utl::error FLW 943 "$clock has [llength $flops] flops for $count chains" }
    foreach strip [split_strips $flops $count] {
        lappend chains [list $clock [fix_chain_end [strip_order $strip]]]
    }
}

# ============================================================================
# Stitch
# ============================================================================
proc net_of_output {inst} {
    global block
    set iterm [output_iterm $inst]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]__scan]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Remove buffers and tie cells that drive nothing any more
proc remove_dead {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads || $driver eq "NULL"} return
        set inst   [$driver getInst]
        set inputs [input_iterms $inst]
        if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} return
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

set index 0
set rows  {}
foreach chain $chains {
    lassign $chain clock flops
    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { utl::error FLW 944 "no scan ports for chain $index" }

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    set position 0
    foreach flop $flops {
        set inst [lindex $flop 1]
        [$inst findITerm SI] connect $previous
        set previous [net_of_output $inst]
        lappend rows [join [list $index $clock $position [$inst getName] [[$inst getMaster] getName]] \t]
        incr position
    }

    # scan_out gets a buffer of its own at the port, and its tie cell goes
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} { remove_dead $old_net }
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin [lindex [$scan_out getBPins] 0]
    set pin_box [$pin getBBox]
    place_near $buffer [$pin_box xMin] [expr {[[$block getCoreArea] yMin]}]

    puts [format "Scan chain %2d  %-9s %5d flops" $index $clock [llength $flops]]
    incr index
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $chain_file "# chain\tclock\tposition\tinstance\tmaster"
puts $chain_file "# position 0 takes scan_in\[chain\] on SI; the last position drives scan_out\[chain\] through one buffer"
puts $chain_file [join $rows \n]
close $chain_file

# ============================================================================
# scan_en buffer tree
# ============================================================================
# Sinks are split in halves across their longer side until a group fits the
# fanout; each group gets a buffer at its centre
proc split_sinks {sinks fanout} {
    if {[llength $sinks] <= $fanout} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_sinks [lrange $sorted $half end] $fanout]
}

proc buffer_tree {net fanout level} {
    global block buffer_master
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [concat [list $iterm] [centre_of [$iterm getInst]]]
    }
    if {[llength $sinks] <= $fanout} { return 0 }
    set made 0
    foreach group [split_sinks $sinks $fanout] {
        set name scan_en_tree_${level}_$made
        set branch [odb::dbNet_create $block ${name}_out]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        set x 0
        set y 0
        foreach sink $group {
            [lindex $sink 0] connect $branch
            incr x [lindex $sink 1]
            incr y [lindex $sink 2]
        }
        place_near $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        incr made
    }
    expr {$made + [buffer_tree $net $fanout ${level}_1]}
}

# Placement may already have buffered scan_en; every net that reaches SE
# pins is held to the fanout
set se_nets {}
foreach chain $chains {
    foreach flop [lindex $chain 1] {
        dict set se_nets [[[lindex $flop 1] findITerm SE] getNet] 1
    }
}
set buffers 0
set tree 0
foreach se_net [dict keys $se_nets] {
    incr buffers [buffer_tree $se_net $::env(SCAN_EN_FANOUT) ${tree}_0]
    incr tree
}
puts "Scan enable: [dict size $se_nets] nets to SE pins, $buffers buffers added"

global_connect
