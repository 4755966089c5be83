# ============================================================================
# lane_buffers.tcl : one buffer chain for every lane bit
# ============================================================================
# Runs after the tree, before timing repair. Hold repair at FF settles each
# lane bit on its own, by sizing the input buffer or adding buffers of any
# size before or after it, and two choices a few ps apart at FF sit 10 to
# 12 ps apart at SS, which is the lane's data-minus-clock spread. Every lane
# bit therefore gets the same chain before repair: its input buffer as
# LANE_BUFFER_CELL, then LANE_DELAY_BUFFERS more of that cell ahead of the
# first flop, all dont_touch. With two, the bits of release 1.3 that had
# this chain kept 18.5 to 20.4 ps of hold slack at FF, above the 15 ps
# margin, so repair has nothing left to add on them.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(LANE_BUFFER_CELL)]
if {$master eq "NULL"} { utl::error FLW 995 "no cell $::env(LANE_BUFFER_CELL)" }

set fixed 0
foreach bterm [$block getBTerms] {
    if {![regexp {^orx[ab]_(i|q|valid)} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
        utl::error FLW 996 "[$bterm getName] drives [llength $loads] cells, not one input buffer"
    }
    set buffer [lindex $loads 0]
    $buffer swapMaster $master
    $buffer setDoNotTouch 1

    # Delay buffers between the input buffer and its loads
    set stem [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set net  [[$buffer findITerm Y] getNet]
    lassign [$buffer getLocation] x y
    for {set index 0} {$index < $::env(LANE_DELAY_BUFFERS)} {incr index} {
        set delay   [odb::dbInst_create $block $master lane_delay_${stem}_$index]
        set new_net [odb::dbNet_create $block lane_delay_${stem}_${index}_out]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $new_net }
        }
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $new_net
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        set net $new_net
    }
    incr fixed
}
global_connect
estimate_parasitics -placement
puts "Lane buffers: $fixed bits, each an input buffer and $::env(LANE_DELAY_BUFFERS) delay buffers of $::env(LANE_BUFFER_CELL)"
