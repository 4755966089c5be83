# ============================================================================
# check_targets.tcl : threshold mix, utilization and outline targets
# ============================================================================

set limits [dict create slvt_share 35.0 utilization 54.0 utilization_tol 1.0 aspect 1.6 aspect_tol 0.016]
set failures 0

proc result {name ok detail} {
    global failures
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

foreach name {LEFS FLOORPLAN_DEF LAYOUT_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL inputs: $name is not set"; exit 1 }
}
foreach name {FLOORPLAN_DEF LAYOUT_DEF} {
    if {![file exists $::env($name)]} { puts "FAIL inputs: no $::env($name)"; exit 1 }
}
foreach lef $::env(LEFS) { read_lef $lef }

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ============================================================================
# Threshold voltage mix
# ============================================================================
# Physical cells (taps, fillers, decaps) carry no logic and are not counted
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        puts "FAIL inputs: [$inst getName] is a [$master getName], of no known threshold voltage"
        exit 1
    }
    incr cells
    set area [area_um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {$flavour eq "SL"} {
        incr slvt
        set slvt_area [expr {$slvt_area + $area}]
    }
}
if {$cells == 0} { puts "FAIL inputs: no standard cells in $::env(LAYOUT_DEF)"; exit 1 }
set share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$share <= [dict get $limits slvt_share]}] \
    [format "%.1f%% of %d standard cells are SLVT, at most %.0f%% (%.1f%% of their area), in %s" \
        $share $cells [dict get $limits slvt_share] [expr {100.0 * $slvt_area / $cell_area}] [file tail $::env(LAYOUT_DEF)]]

# ============================================================================
# Floorplan
# ============================================================================
# A second design can't be loaded beside the first, so the floorplan is
# judged in a fresh database
set db [odb::dbDatabase_create]
foreach lef $::env(LEFS) { odb::read_lef $db $lef }
odb::read_def [$db getTech] $::env(FLOORPLAN_DEF)
set block [[$db getChip] getBlock]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} { puts "FAIL inputs: no core area in $::env(FLOORPLAN_DEF)"; exit 1 }
set utilization [expr {100.0 * $used / $core_area}]
# A grade with a fixed outline is judged after placement, against a bound
if {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""} {
    result utilization [expr {$utilization <= $::env(UTILIZATION_MAX)}] \
        [format "%.2f%% of the %.1f um2 core in %s, at most %.1f%%" \
            $utilization $core_area [file tail $::env(FLOORPLAN_DEF)] $::env(UTILIZATION_MAX)]
} else {
    result utilization [expr {abs($utilization - [dict get $limits utilization]) <= [dict get $limits utilization_tol]}] \
        [format "%.2f%% of the %.1f um2 core at the floorplan, %.0f%% within %.0f point" \
            $utilization $core_area [dict get $limits utilization] [dict get $limits utilization_tol]]
}

set width  [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set aspect [expr {$width / $height}]
result aspect [expr {abs($aspect - [dict get $limits aspect]) <= [dict get $limits aspect_tol]}] \
    [format "die %.3f um east-west by %.3f um north-south, %.3f:1, %.1f:1 within %.3f" \
        $width $height $aspect [dict get $limits aspect] [dict get $limits aspect_tol]]
result long_side [expr {$width > $height}] [expr {$width > $height ? "long side east-west" : "long side north-south"}]

if {$failures} {
    puts "check-targets: $failures failed"
    exit 1
}
puts "check-targets: all passed"
exit 0
