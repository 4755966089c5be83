# ============================================================================
# lane_buffers.tcl : one input buffer cell for every lane bit
# ============================================================================
# Runs after the tree, before timing repair. Hold repair at FF would
# otherwise settle some lane bits by sizing their input buffer up to BUFx2
# RVT and leave the rest on the faster SLVT buffer, which sits 12 ps apart
# at SS and spreads the lane's data-minus-clock arrival by as much. Every
# lane input buffer takes LANE_BUFFER_CELL and is dont_touch; hold repair
# may still add buffers on the net.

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
    incr fixed
}
puts "Lane input buffers: $fixed set to $::env(LANE_BUFFER_CELL)"
