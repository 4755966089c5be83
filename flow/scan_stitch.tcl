# ============================================================================
# scan_stitch.tcl : scan chains by location, scan_en buffer tree
# ============================================================================
# Runs after the first global placement. Each chain stays in one clock
# domain, ends on a flop that reset clears and never on the first stage of
# a synchronizer. The order of every chain goes to scan_chains.tsv for the
# flush simulation: SDFH drives only QN, so each flop of a chain inverts
# once on the way to scan_out.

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

# Clock gates between a flop and its clock port
proc clock_gates_of {inst} {
    set gates {}
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        set source [source_of $net]
        if {[lindex $source 0] ne "inst"} break
        set gate [lindex $source 1]
        if {![regexp {^ICG} [[$gate getMaster] getName]]} break
        lappend gates $gate
        set net [[$gate findITerm CLK] getNet]
    }
    return $gates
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

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Manhattan distance in um from a flop entry {name inst x y} to a point
proc distance_um {flop point} {
    expr {(abs([lindex $flop 2] - [lindex $point 0]) + abs([lindex $flop 3] - [lindex $point 1])) \
          / double([$::block getDbUnitsPerMicron])}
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
# Flops known after reset
# ============================================================================
# The logic simulation of this timing session tells which flops reset
# clears. With scan_en and the reset ports at 0, every flop whose D is
# constant gets the inverse on its QN, round after round, until no flop is
# added. A flop settled in round N is known after N clock edges in reset.
# A flop behind a clock gate settles only once the gate's enable is 1, since
# the gate may hold its clock during reset. Flops that settle with the resets
# free as well are tied, not reset.
set reset_ports {core_rst_n orxa_rst_n orxb_rst_n ring_rst_n}
foreach port $reset_ports {
    if {[$block findBTerm $port] eq "NULL"} { utl::error FLW 945 "no reset port $port" }
}

set enable_pins {}
foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
    dict set enable_pins [[sta::sta_to_db_inst $cell] getName] [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
}
set sim_flops {}
set ::gated {}
foreach cell [get_cells * -filter "ref_name =~ SDF*"] {
    set inst [sta::sta_to_db_inst $cell]
    set enables [lmap gate [clock_gates_of $inst] { dict get $enable_pins [$gate getName] }]
    dict set ::gated [$inst getName] [llength $enables]
    lappend sim_flops [list [$inst getName] \
        [get_pins -of_objects $cell -filter "lib_pin_name == D"] \
        [get_pins -of_objects $cell -filter "lib_pin_name == QN"] $enables]
}

# Settled flops: name -> {stored value, round}. The case analysis on each
# QN stays until release_cases.
set ::case_pins {}
proc settle_flops {flops} {
    set settled {}
    set round 0
    while {[llength $flops]} {
        incr round
        set found {}
        set pending {}
        foreach flop $flops {
            lassign $flop name d_pin qn_pin enables
            set value [sta::pin_sim_logic_value $d_pin]
            set clocked 1
            foreach enable $enables {
                if {[sta::pin_sim_logic_value $enable] ne "1"} { set clocked 0 }
            }
            if {$clocked && $value in {0 1}} { lappend found [list $flop $value] } else { lappend pending $flop }
        }
        if {![llength $found]} break
        foreach entry $found {
            lassign $entry flop value
            set_case_analysis [expr {1 - $value}] [lindex $flop 2]
            lappend ::case_pins [lindex $flop 2]
            dict set settled [lindex $flop 0] [list $value $round]
        }
        set flops $pending
    }
    return $settled
}

proc release_cases {} {
    foreach pin $::case_pins { unset_case_analysis $pin }
    set ::case_pins {}
}

set_case_analysis 0 [get_ports scan_en]
set ::tied [settle_flops $sim_flops]
release_cases
foreach port $reset_ports {
    set_case_analysis 0 [get_ports $port]
}
set ::after_reset [settle_flops $sim_flops]
release_cases
foreach port [concat $reset_ports scan_en] {
    unset_case_analysis [get_ports $port]
}
if {![dict size $::after_reset]} { utl::error FLW 946 "no flop is known after reset" }
set rounds [tcl::mathfunc::max {*}[lmap {name entry} $::after_reset { lindex $entry 1 }]]
puts "Scan ends: [dict size $::after_reset] of [llength $sim_flops] flops known after reset in $rounds rounds,\
 [dict size $::tied] of them tied"

# A core reset passes its synchronizer and two further stages and clears
# the core's registers in the fifth round (block specification, section
# 2.2). Flops that settle later hold what the reset flushed into them
# through a pipeline, and may load unknown data again once it is released.
set ::reset_rounds 5

proc can_end_chain {flop} {
    lassign $flop name inst
    if {![dict exists $::after_reset $name] || [dict exists $::tied $name]} { return 0 }
    if {[lindex [dict get $::after_reset $name] 1] > $::reset_rounds} { return 0 }
    expr {![dict get $::gated $name] && ![is_first_stage $inst]}
}

set ::end_candidates {}
dict for {clock flops} $domains {
    foreach flop $flops {
        if {[can_end_chain $flop]} { dict set ::end_candidates [lindex $flop 0] 1 }
    }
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

# scan_out shows the last flop of its chain in the functional mode, so the
# chain ends on the flop of its strip nearest its scan_out pin among those
# that reset clears. A strip with none within end_reach takes the nearest
# one of another strip of its domain, and gives that strip its own flop
# nearest the newcomer, so that chain lengths stay as they are. Beyond
# 100 um, about three quarters of the core's height, the wire to the port
# buffer would cross most of the die.
set end_reach 100.0

proc is_end_candidate {flop} { dict exists $::end_candidates [lindex $flop 0] }

# Nearest candidate to a point among flops: {flop distance count}
proc nearest_end {flops point} {
    set best {}
    set best_distance 0.0
    set count 0
    foreach flop $flops {
        if {![is_end_candidate $flop]} continue
        incr count
        set distance [distance_um $flop $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    list $best $best_distance $count
}

set chains {}
set ::end_notes {}
set index 0
dict for {clock flops} $domains {
    set count [dict get $counts $clock]
    if {[llength $flops] < $count} { utl::error FLW 943 "$clock has [llength $flops] flops for $count chains" }
    set strips [split_strips $flops $count]
    set points {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set scan_out [$block findBTerm "scan_out\[[expr {$index + $strip}]\]"]
        if {$scan_out eq "NULL"} { utl::error FLW 944 "no scan ports for chain [expr {$index + $strip}]" }
        lappend points [pin_centre $scan_out]
    }

    # Own strip
    set ends [lrepeat $count {}]
    for {set strip 0} {$strip < $count} {incr strip} {
        lassign [nearest_end [lindex $strips $strip] [lindex $points $strip]] end distance found
        if {$end ne "" && $distance <= $end_reach} {
            lset ends $strip $end
        } else {
            dict set ::end_notes [expr {$index + $strip}] [format "%d in its strip%s" $found \
                [expr {$end ne "" ? [format ", nearest at %.1f um" $distance] : ""}]]
        }
    }

    # Exchange with another strip
    for {set strip 0} {$strip < $count} {incr strip} {
        if {[lindex $ends $strip] ne ""} continue
        set point [lindex $points $strip]
        set best {}
        set best_distance 0.0
        set found 0
        for {set other 0} {$other < $count} {incr other} {
            if {$other == $strip} continue
            foreach flop [lindex $strips $other] {
                if {$flop eq [lindex $ends $other] || ![is_end_candidate $flop]} continue
                incr found
                set distance [distance_um $flop $point]
                if {$best eq "" || $distance < $best_distance} {
                    set best [list $other $flop]
                    set best_distance $distance
                }
            }
        }
        set chain [expr {$index + $strip}]
        dict append ::end_notes $chain [format ", %d in the rest of %s%s" $found $clock \
            [expr {$best ne "" ? [format ", nearest at %.1f um" $best_distance] : ""}]]
        if {$best eq "" || $best_distance > $end_reach} continue

        lassign $best donor end
        set own [lindex $strips $strip]
        set given_at 0
        set given_distance -1
        for {set at 0} {$at < [llength $own]} {incr at} {
            set distance [distance_um [lindex $own $at] [lrange $end 2 3]]
            if {$given_distance < 0 || $distance < $given_distance} {
                set given_at $at
                set given_distance $distance
            }
        }
        set given [lindex $own $given_at]
        lset strips $strip [lreplace $own $given_at $given_at $end]
        set donor_flops [lindex $strips $donor]
        set taken_at [lsearch -exact $donor_flops $end]
        lset strips $donor [lreplace $donor_flops $taken_at $taken_at $given]
        lset ends $strip $end
        dict append ::end_notes $chain ", taken from chain [expr {$index + $donor}] for [lindex $given 0]"
    }

    for {set strip 0} {$strip < $count} {incr strip} {
        set order [strip_order [lindex $strips $strip]]
        set end [lindex $ends $strip]
        if {$end eq ""} {
            set order [fix_chain_end $order]
        } else {
            set at [lsearch -exact $order $end]
            set order [concat [lreplace $order $at $at] [list $end]]
        }
        lappend chains [list $clock $order]
    }
    incr index $count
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

    set last [lindex $flops end]
    set name [lindex $last 0]
    if {[dict exists $::after_reset $name]} {
        lassign [dict get $::after_reset $name] value round
        set state "known after reset, scan_out reads [expr {1 - $value}] from round $round"
        if {[dict exists $::tied $name]} { append state " (tied)" }
    } else {
        set state "NOT known after reset"
    }
    puts [format "Scan chain %2d  %-9s %5d flops, ends on %s, %s, %.1f um from scan_out\[%d\]" \
        $index $clock [llength $flops] $name $state [distance_um $last [pin_centre $scan_out]] $index]
    if {[dict exists $::end_notes $index]} {
        puts [format "Scan chain %2d  no flop of its strip qualifies within %.0f um: %s" $index $end_reach \
            [dict get $::end_notes $index]]
    }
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
