# ============================================================================
# flow_checks.tcl : constraints, macros and supplies of a database
# ============================================================================
# Reads CHECK_ODB with the slow libraries in SLOW_LIBS and the constraints in
# SDC. Prints a Check or FAIL line for each item; any FAIL ends with exit 1.
# Constraint names that match nothing show as STA warnings, which the make
# rule turns into a failure.

set failures 0
proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "Check $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

read_db $::env(CHECK_ODB)
foreach lib $::env(SLOW_LIBS) { read_liberty $lib }
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
set unconstrained [sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }]
set endpoints {}
set listing 0
foreach line [split $text \n] {
    if {[string match "*unconstrained endpoint*" $line]} { set listing 1; continue }
    if {$listing && [string trim $line] ne ""} { lappend endpoints [string trim $line] }
}
result unconstrained_endpoints [expr {![llength $endpoints]}] \
    "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 9]"

set clocks [lmap clock [all_clocks] { get_name $clock }]
result clocks [expr {[lsort $clocks] eq [lsort {core_clk orxa_clk orxb_clk ring_clk}]}] "clocks $clocks"

# ============================================================================
# Macros
# ============================================================================
set die  [$block getDieArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "[$inst getName] is [$inst getPlacementStatus]" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "[$inst getName] outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "[$inst getName] off the grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend bad "[$first getName] overlaps [$second getName]"
        }
    }
}
result macros [expr {[llength $macros] == 10 && ![llength $bad]}] "[llength $macros] macros fixed, inside, on grid, apart $bad"

# ============================================================================
# Supplies
# ============================================================================
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne ([$iterm getSigType] eq "POWER" ? "VDD" : "VSS")} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {![llength $open]}] "every supply pin on VDD or VSS: [llength $open] open [lrange $open 0 5]"

foreach net {VDD VSS} {
    set ok [expr {![catch { check_power_grid -net $net } why]}]
    result grid_$net $ok [expr {$ok ? "connected" : $why}]
}

if {$failures} {
    puts "flow_checks: $failures failed"
    exit 1
}
puts "flow_checks: all passed"
