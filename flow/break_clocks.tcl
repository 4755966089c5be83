# ============================================================================
# break_clocks.tcl : broken copy of a layout for the clock report
# ============================================================================
# The first register file's clock pins go straight onto the core_clk port
# net, far ahead of every register, and the input buffer of orxa_i[0]
# becomes an inverter, so that the pin no longer reaches its register
# through buffers alone. With SPARE_PREFIX set, one ring_clk spare flop
# also moves to the core_clk port net. Reads BREAK_ODB, writes BROKEN_ODB.

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]
set db    [ord::get_db]

# SRAM clock on the port
set port_net [[$block findBTerm core_clk] getNet]
set bank [$block findInst u_solver/u_bank0/u_mem]
if {$bank eq "NULL"} { utl::error FLW 990 "no u_solver/u_bank0/u_mem" }
foreach pin {rclk wclk} {
    [$bank findITerm $pin] connect $port_net
}

# Inverter on a lane pin
set lane_net [[$block findBTerm {orxa_i[0]}] getNet]
set changed 0
foreach iterm [$lane_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        $inst swapMaster [$db findMaster INVx2_ASAP7_75t_R]
        set changed 1
        break
    }
}
if {!$changed} { utl::error FLW 991 "orxa_i\[0\] drives no buffer" }

# Spare flop on another clock
proc clock_port {net} {
    for {set hops 0} {$hops < 32 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[clock_port [$clock_pin getNet]] ne "ring_clk"} continue
        $clock_pin connect $port_net
        set moved 1
        break
    }
    if {!$moved} { utl::error FLW 992 "no ring_clk spare flop found" }
}

write_db $::env(BROKEN_ODB)
