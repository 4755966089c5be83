# ============================================================================
# spare_cells.tcl : spare cell modules for metal-only changes
# ============================================================================
# Runs before global placement, after the SRAM clock gates are fixed. Each
# module is a small cluster of tied gates and two scan flops, fixed on a
# grid over the standard-cell area and on the centre line of every channel
# and gap between the north macros. Gates and their tie cells are
# dont_touch; the flops are left free, since a dont_touch flop stops the
# tree builder. The stitch after global placement puts each flop on a chain
# of its own clock domain.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(SPARE_PREFIX)

proc um {value} { expr {round($value * $::spare_dbu)} }
set ::spare_dbu $dbu

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { utl::error FLW 980 "no cell $name" }
    return $master
}

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# ============================================================================
# Module contents
# ============================================================================
# Cells are packed west to east into rows of a set width, each starting
# with a tie cell of its own, which ties every input in that row.
set tie_master  [master_of $::env(SPARE_TIE)]
set flop_master [master_of $::env(SPARE_FLOP)]
set contents {}
for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
    lappend contents [list f$index $flop_master]
}
set index 0
foreach name $::env(SPARE_GATES) {
    lappend contents [list [format g%02d $index] [master_of $name]]
    incr index
}

proc pack_module {contents tie_master width} {
    set rows      {}
    set row_cells [list [list tie0 $tie_master]]
    set row_width [$tie_master getWidth]
    foreach entry $contents {
        set cell_width [[lindex $entry 1] getWidth]
        if {$row_width + $cell_width > $width} {
            lappend rows $row_cells
            set row_cells [list [list tie[llength $rows] $tie_master]]
            set row_width [$tie_master getWidth]
        }
        lappend row_cells $entry
        incr row_width $cell_width
    }
    lappend rows $row_cells

    set footprint 0
    foreach row_cells $rows {
        set row_width 0
        foreach entry $row_cells { incr row_width [[lindex $entry 1] getWidth] }
        if {$row_width > $footprint} { set footprint $row_width }
    }
    list $rows $footprint
}

# In a strip the module stands upright, about 2 um wide, so that the macro
# pins on either side keep their access and their buffers keep room
set layouts [dict create \
    lattice [pack_module $contents $tie_master [um $::env(SPARE_MODULE_WIDTH)]] \
    strip   [pack_module $contents $tie_master [um $::env(SPARE_STRIP_MODULE_WIDTH)]]]
dict for {kind layout} $layouts {
    lassign $layout module_rows footprint
    puts [format "Spare module, %-7s %d cells in %d rows, %.3f um wide" $kind \
        [expr {[llength $contents] + [llength $module_rows]}] [llength $module_rows] [expr {$footprint / $dbu}]]
}

# ============================================================================
# Core, macros and strips
# ============================================================================
set core   [$block getCoreArea]
set left   [$core xMin]
set bottom [$core yMin]
set right  [$core xMax]
set top    [$core yMax]
set halo   [um $::env(MACRO_GATE_HALO)]
set edge   [um $::env(SPARE_EDGE)]

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macros [lsort -integer -index 0 $macros]

# A strip is the open space between two neighbouring macros, from the
# higher of their bottom edges to the core's top
set strips {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set x0 [expr {[lindex $west 2] + $halo}]
    set x1 [expr {[lindex $east 0] - $halo}]
    if {$x1 <= $x0} continue
    set floor [expr {max([lindex $west 1], [lindex $east 1])}]
    lappend strips [list $x0 $x1 $floor [expr {([lindex $west 2] + [lindex $east 0]) / 2}]]
}

proc in_open_area {x y} {
    foreach box $::spare_macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 - $::spare_halo && $x <= $x1 + $::spare_halo && $y >= $y0 - $::spare_halo && $y <= $y1 + $::spare_halo} { return 0 }
    }
    foreach strip $::spare_strips {
        lassign $strip x0 x1 floor
        if {$x >= $x0 && $x <= $x1 && $y >= $floor - $::spare_halo} { return 0 }
    }
    return 1
}
set ::spare_macros $macros
set ::spare_strips $strips
set ::spare_halo   $halo

# ============================================================================
# Grid points
# ============================================================================
# The lattice is centred across the core at SPARE_PITCH_X and climbs from
# the south edge at SPARE_PITCH_Y, over the open area below and between the
# macros. A strip is a dead end at the core's top: its column has
# SPARE_STRIP_END_COUNT points at SPARE_STRIP_END_PITCH from the top, so
# that its far end has four modules within reach, then continues at
# SPARE_STRIP_PITCH down to just below the strip.
set pitch_x [um $::env(SPARE_PITCH_X)]
set pitch_y [um $::env(SPARE_PITCH_Y)]
set columns [expr {int(($right - $left - 2 * $edge) / $pitch_x) + 1}]
set first_x [expr {$left + ($right - $left - ($columns - 1) * $pitch_x) / 2}]

set points {}
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$first_x + $column * $pitch_x}]
    for {set y [expr {$bottom + $edge}]} {$y < $top - $edge} {incr y $pitch_y} {
        if {[in_open_area $x $y]} { lappend points [list lattice $x $y] }
    }
}

set end_pitch   [um $::env(SPARE_STRIP_END_PITCH)]
set strip_pitch [um $::env(SPARE_STRIP_PITCH)]
foreach strip $strips {
    lassign $strip x0 x1 floor centre
    set y [expr {$top - $edge}]
    for {set count 0} {$count < $::env(SPARE_STRIP_END_COUNT)} {incr count} {
        lappend points [list strip $centre $y]
        incr y -$end_pitch
    }
    incr y [expr {$end_pitch - $strip_pitch}]
    while {$y >= $floor - $strip_pitch / 2} {
        lappend points [list strip $centre $y]
        incr y -$strip_pitch
    }
}
puts "Spare grid: $columns lattice columns, [llength $strips] strips, [llength $points] points"

# ============================================================================
# Occupied area
# ============================================================================
# Fixed cells (taps, macros with their halo, the SRAM clock gates), hard
# placement blockages and the pin strips along the core's edges
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} continue
    set box  [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lappend taken [list $left $bottom [expr {$left + $edge}] $top] \
              [list [expr {$right - $edge}] $bottom $right $top] \
              [list $left $bottom $right [expr {$bottom + $edge}]] \
              [list $left [expr {$top - $edge}] $right $top]

# Row segments by their lower edge
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set first_row  [lindex [$block getRows] 0]
set site_step  [$first_row getSpacing]
set row_height [expr {[[$first_row getBBox] yMax] - [[$first_row getBBox] yMin]}]

proc segment_at {segments y x0 x1} {
    if {![dict exists $segments $y]} { return "" }
    foreach segment [dict get $segments $y] {
        lassign $segment a b
        if {$x0 >= $a && $x1 <= $b} { return $segment }
    }
    return ""
}

# ============================================================================
# Footprints
# ============================================================================
# The nearest free footprint to each point, searched over rows within
# reach of it by distance along the two routing directions
set reach [um $::env(SPARE_SEARCH)]
set placed {}
foreach point $points {
    lassign $point kind target_x target_y
    lassign [dict get $layouts $kind] module_rows footprint
    set row_count [llength $module_rows]
    set near {}
    foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x1 < $target_x - 2 * $reach || $x0 > $target_x + 2 * $reach} continue
        if {$y1 < $target_y - 2 * $reach || $y0 > $target_y + 2 * $reach} continue
        lappend near $box
    }

    set rows {}
    foreach y [dict keys $segments] {
        set dy [expr {abs($y + $row_count * $row_height / 2 - $target_y)}]
        if {$dy <= $reach} { lappend rows [list $dy $y] }
    }

    set best ""
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry dy row_y
        if {$best ne "" && $dy >= [lindex $best 0]} break
        foreach {direction} {-1 1} {
            for {set offset 0} {$offset <= $reach} {incr offset $site_step} {
                if {$best ne "" && $dy + $offset >= [lindex $best 0]} break
                set x [expr {$target_x - $footprint / 2 + $direction * $offset}]
                set base [segment_at $segments $row_y $x [expr {$x + $footprint}]]
                if {$base eq ""} continue
                lassign $base a b orient step
                set x [expr {$a + (($x - $a) / $step) * $step}]
                set fits 1
                for {set level 0} {$level < $row_count} {incr level} {
                    if {[segment_at $segments [expr {$row_y + $level * $row_height}] $x [expr {$x + $footprint}]] eq ""} {
                        set fits 0
                        break
                    }
                }
                if {!$fits} continue
                set box [list $x $row_y [expr {$x + $footprint}] [expr {$row_y + $row_count * $row_height}]]
                if {[overlaps $box $near]} continue
                set cost [expr {$dy + abs($x + $footprint / 2 - $target_x)}]
                if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $row_y] }
                break
            }
        }
    }
    if {$best eq ""} {
        utl::warn FLW 981 [format "no free spare footprint within %.1f um of (%.2f, %.2f)" \
            $::env(SPARE_SEARCH) [expr {$target_x / $dbu}] [expr {$target_y / $dbu}]]
        continue
    }
    lassign $best cost x y
    lappend taken [list $x $y [expr {$x + $footprint}] [expr {$y + $row_count * $row_height}]]
    lappend placed [list $kind $target_x $target_y $x $y]
}

# ============================================================================
# Instances
# ============================================================================
# Every flop starts on core_clk; spare_domains.tcl moves some to the other
# clocks once global placement shows where their logic lies. Its clock net
# is the one that the flops' CLK pins sit on, reached from the clock port
# through buffers.
proc clock_net_of {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} { utl::error FLW 982 "no clock port $port_name" }
    set net [$bterm getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 8} {incr hops} {
        set flops 0
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} { incr flops }
            if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { lappend buffers [$iterm getInst] }
        }
        if {$flops || [llength $buffers] != 1} { return $net }
        set net [[[lindex $buffers 0] findITerm Y] getNet]
    }
    utl::error FLW 983 "no clock net found from $port_name"
}

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL" || [$scan_en getNet] eq "NULL"} { utl::error FLW 985 "no scan_en net" }
set scan_en_net [$scan_en getNet]
set core_net    [clock_net_of $::env(SPARE_CORE_CLOCK)]

set table [open $::env(RESULTS_DIR)/spare_modules.tsv w]
puts $table "# module\tkind\tgrid_x\tgrid_y\tx0\ty0\tx1\ty1"
set index 0
set cells 0
foreach module $placed {
    lassign $module kind target_x target_y module_x module_y
    lassign [dict get $layouts $kind] module_rows footprint
    set row_count [llength $module_rows]
    set name   [format %s%03d $prefix $index]

    set level 0
    foreach row_cells $module_rows {
        set y [expr {$module_y + $level * $row_height}]
        set orient [lindex [segment_at $segments $y $module_x [expr {$module_x + $footprint}]] 2]
        set x $module_x
        set tie_net ""
        foreach entry $row_cells {
            lassign $entry suffix master
            set inst [odb::dbInst_create $block $master ${name}_$suffix]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            incr cells

            if {[string match tie* $suffix]} {
                set tie_net [odb::dbNet_create $block ${name}_low[string range $suffix 3 end]]
                [$inst findITerm L] connect $tie_net
                $inst setDoNotTouch 1
                continue
            }
            if {$master eq $flop_master} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm SE] connect $scan_en_net
                [$inst findITerm CLK] connect $core_net
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
            $inst setDoNotTouch 1
        }
        $tie_net setDoNotTouch 1
        incr level
    }
    puts $table [join [list $name $kind \
        [format %.3f [expr {$target_x / $dbu}]] [format %.3f [expr {$target_y / $dbu}]] \
        [format %.3f [expr {$module_x / $dbu}]] [format %.3f [expr {$module_y / $dbu}]] \
        [format %.3f [expr {($module_x + $footprint) / $dbu}]] \
        [format %.3f [expr {($module_y + $row_count * $row_height) / $dbu}]]] \t]
    incr index
}
close $table
puts "Spare cells: $index modules, $cells cells, prefix $prefix"
if {$index != [llength $points]} {
    utl::error FLW 986 "[expr {[llength $points] - $index}] of [llength $points] spare grid points found no footprint"
}
