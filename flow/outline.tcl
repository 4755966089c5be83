# ============================================================================
# outline.tcl : die and core sized from the netlist
# ============================================================================
# The scan swap comes after the floorplan, so every flop is counted at the
# area of its scan twin here. Taps are estimated from the rows they will
# occupy. The die is FLOORPLAN_ASPECT times as wide as it is tall.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [expr {double([[$db getTech] getDbUnitsPerMicron])}]

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)

# ============================================================================
# Area of the netlist
# ============================================================================
proc master_area {master} {
    upvar dbu dbu
    expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}
}

set cell_area  0.0
set macro_area 0.0
set flops      0
set site       ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {$site eq ""} { set site [$master getSite] }
    if {[regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
        set twin [$db findMaster SDF${edge}x${drive}_$suffix]
        if {$twin eq "NULL"} {
            utl::error FLW 901 "[$master getName] of [$inst getName] has no scan twin"
        }
        set master $twin
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width  [expr {[$tap_master getWidth] / $dbu}]
set tap_area   [master_area $tap_master]
set row_height [expr {[$site getHeight] / $dbu}]
set site_width [expr {[$site getWidth] / $dbu}]

# ============================================================================
# Core size
# ============================================================================
# Row count is kept to a multiple of eight, which puts the top edge of the
# core, and with it every flipped macro flush against it, on an M4 track.
set row_step [expr {8 * $row_height}]

proc snap {value step} { expr {round($value / $step) * $step} }

# Taps and end caps per row as counted on this floorplan: a tap for every
# 86 um of row, as the checkerboard puts one in every other row, and 6.35 end
# caps, since the macros along the north edge cut the upper rows
proc tap_estimate {width height} {
    upvar row_height row_height tap_area tap_area
    set rows [expr {$height / $row_height}]
    expr {$rows * ($width / 86.0 + 6.35) * $tap_area}
}

set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 4} {incr pass} {
    set b           [expr {2.0 * $margin * ($aspect + 1.0)}]
    set die_height  [expr {($b + sqrt($b * $b - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]
    set core_height [snap [expr {$die_height - 2.0 * $margin}] $row_step]
    set core_width  [expr {$core_area / $core_height}]
    set taps        [tap_estimate $core_width $core_height]
    set core_area   [expr {($cell_area + $macro_area + $taps) / $utilization}]
}
set core_width [snap [expr {$core_area / $core_height}] $site_width]

set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts "Outline: cells [format %.1f $cell_area] um2 ($flops flops as scan flops),\
    macros [format %.1f $macro_area] um2, taps about [format %.1f $taps] um2"
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA),\
    aspect [format %.3f [expr {$die_width / $die_height}]],\
    utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area + $taps) / ($core_width * $core_height)}]]%"
