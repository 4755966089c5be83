# ============================================================================
# break_odb.tcl : a database with known constraint and layout faults
# ============================================================================
# Reads BREAK_ODB, moves one SRAM onto its neighbour, cuts one cell from its
# supply, and writes BROKEN_ODB. BROKEN_SDC gets the constraints with
# scan_en left without a delay and one exception on a port that is missing.

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend rams $inst }
}
set first  [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] 0]
set second [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] 1]
lassign [$second getLocation] x y
$first setPlacementStatus PLACED
$first setLocation [expr {$x + 1000}] $y
puts "moved [$first getName] onto [$second getName]"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    puts "cut [$inst getName] from VDD"
    break
}
write_db $::env(BROKEN_ODB)

set sdc [open $::env(BROKEN_SDC) w]
puts $sdc "source $::env(PROJECT)/constraints/func.sdc"
puts $sdc "unset_case_analysis \[get_ports scan_en\]"
puts $sdc "set_false_path -to \[get_ports no_such_port\]"
close $sdc
