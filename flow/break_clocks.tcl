# ============================================================================
# break_clocks.tcl : broken copy of a layout for the clock report
# ============================================================================
# The first register file's clock pins go straight onto the core_clk port
# net, far ahead of every register, and the input buffer of orxa_i[0]
# becomes an inverter, so that the pin no longer reaches its register
# through buffers alone. Reads BREAK_ODB, writes BROKEN_ODB.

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
        $inst swapMaster [$db findMaster INVx2_ASAP7_75t_R]
        set changed 1
        break
    }
}
if {!$changed} { utl::error FLW 991 "orxa_i\[0\] drives no buffer" }

write_db $::env(BROKEN_ODB)
