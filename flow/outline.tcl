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
# The flipped macros sit flush against the top edge of the core, which must
# lie on an M4 track for their pins to be on track. Rows are added one at a
# time, and the bottom margin grows by up to seven rows to bring the top
# edge onto a track.
# The macros' pin centres lie 12 nm above a multiple of 48 nm in the view,
# so flipped they lie 36 nm above one; the M4 tracks lie 12 nm above one
set ::m4_pitch 0.048
set ::m4_top   0.024

proc snap {value step} { expr {round($value / $step) * $step} }

proc on_track {top} {
    set rest [expr {fmod($top - $::m4_top + 1e-6, $::m4_pitch)}]
    expr {$rest < 2e-6}
}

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
    set core_height [snap [expr {$die_height - 2.0 * $margin}] $row_height]
    set core_width  [expr {$core_area / $core_height}]
    set taps        [tap_estimate $core_width $core_height]
    set core_area   [expr {($cell_area + $macro_area + $taps) / $utilization}]
}

# Of the row counts near that height, the one whose die comes closest to the
# aspect ratio, with the bottom margin that puts the core's top on track
proc bottom_margin {core_height} {
    upvar margin margin row_height row_height
    set bottom $margin
    for {set extra 0} {$extra < 8} {incr extra} {
        if {[on_track [expr {$bottom + $core_height}]]} { return $bottom }
        set bottom [expr {$bottom + $row_height}]
    }
    utl::error FLW 902 "no bottom margin puts the top of the core on an M4 track"
}

set rows [expr {round($core_height / $row_height)}]
set best {}
for {set count [expr {$rows - 20}]} {$count <= $rows + 20} {incr count} {
    set height [expr {$count * $row_height}]
    set bottom [bottom_margin $height]
    set width  [snap [expr {$core_area / $height}] $site_width]
    set error  [expr {abs(($width + 2.0 * $margin) / ($bottom + $height + $margin) - $aspect)}]
    if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error $height $bottom $width]
    }
}
lassign $best - core_height bottom core_width

set die_width  [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$bottom + $core_height + $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $bottom \
    [expr {$margin + $core_width}] [expr {$bottom + $core_height}]]

puts "Outline: cells [format %.1f $cell_area] um2 ($flops flops as scan flops),\
    macros [format %.1f $macro_area] um2, taps about [format %.1f $taps] um2"
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA),\
    aspect [format %.3f [expr {$die_width / $die_height}]],\
    utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area + $taps) / ($core_width * $core_height)}]]%"
