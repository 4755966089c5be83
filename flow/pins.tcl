# ============================================================================
# pins.tcl : port placement by interface
# ============================================================================
# West: lane A above lane B, below the observation SRAMs, each lane clock in
# the middle of its pins. East: reference and coefficient ports below the
# reference SRAMs, core_rst_n and core_clk at the southeast corner. South:
# ring ports, scan_en, and each scan chain's pair under the part of the core
# that its chain will cover.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_width   [expr {[$die xMax] / $dbu}]
set die_height  [expr {[$die yMax] / $dbu}]
set core_left   [expr {[$core xMin] / $dbu}]
set core_right  [expr {[$core xMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_top    [expr {[$core yMax] / $dbu}]

set side_layer  $::env(PIN_LAYER_SIDES)
set south_layer $::env(PIN_LAYER_SOUTH)

# Track grids of the pin layers
proc track_grid {layer_name vertical} {
    set block [ord::get_db_block]
    set dbu   [expr {double([$block getDbUnitsPerMicron])}]
    set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    if {$vertical} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list [expr {$origin / $dbu}] [expr {$step / $dbu}]
}

set side_tracks  [track_grid $side_layer 0]
set south_tracks [track_grid $south_layer 1]

# Ports of a bus, highest bit first
proc bus {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            lappend bits [list $bit [$bterm getName]]
        }
    }
    if {![llength $bits]} { utl::error FLW 920 "no port $name\[*\]" }
    lmap entry [lsort -integer -decreasing -index 0 $bits] { lindex $entry 1 }
}

# A run of pins from start along the edge, step tracks apart, on track
proc run_of {pins start direction step tracks} {
    lassign $tracks origin pitch
    set at [expr {$origin + round(($start - $origin) / $pitch) * $pitch}]
    set placed {}
    foreach pin $pins {
        lappend placed [list $pin $at]
        set at [expr {$at + $direction * $step * $pitch}]
    }
    return $placed
}

proc place_side {placed edge layer} {
    upvar die_width die_width die_height die_height
    foreach entry $placed {
        lassign $entry pin at
        switch $edge {
            west  { set location [list 0.0 $at] }
            east  { set location [list $die_width $at] }
            south { set location [list $at 0.0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    }
}

# ============================================================================
# West: lanes
# ============================================================================
# Lane pins sit between the core's bottom and the observation SRAMs, which
# are 84 um tall and flush with the north edge
proc lane_pins {lane} {
    set above [concat [bus orx${lane}_i] orx${lane}_valid]
    set below [concat orx${lane}_rst_n [bus orx${lane}_q]]
    concat $above orx${lane}_clk $below
}

set lane_a [lane_pins a]
set lane_b [lane_pins b]
set west_top    [expr {$core_top - 84.0 - 4.0}]
set west_bottom [expr {$core_bottom + 4.0}]
set lane_gap    4
set west_slots  [expr {[llength $lane_a] + [llength $lane_b] + $lane_gap}]
set west_step   [expr {max(1, min(10, int(($west_top - $west_bottom) / [lindex $side_tracks 1] / $west_slots)))}]

set placed [run_of [concat $lane_a [lrepeat $lane_gap {}] $lane_b] $west_top -1 $west_step $side_tracks]
place_side [lsearch -all -inline -not -index 0 $placed {}] west $side_layer

# ============================================================================
# East: reference samples, coefficients, core clock and reset
# ============================================================================
set ref_pins  [concat [bus ref_a_i] [bus ref_a_q] [bus ref_b_i] [bus ref_b_q] ref_valid]
set coef_pins [concat coef_valid coef_last [bus coef_index] [bus coef_i] [bus coef_q]]

# core_clk is the lowest pin of the east edge, core_rst_n right above it
set east_bottom [expr {$core_bottom + 1.0}]
place_side [run_of {core_clk core_rst_n} $east_bottom 1 4 $side_tracks] east $side_layer

set east_top   [expr {$core_top - 84.0 - 4.0}]
set east_low   [expr {$east_bottom + 4.0}]
set east_slots [expr {[llength $ref_pins] + [llength $coef_pins] + 4}]
set east_step  [expr {max(1, min(10, int(($east_top - $east_low) / [lindex $side_tracks 1] / $east_slots)))}]

set placed [run_of [concat $ref_pins {{} {} {} {}} $coef_pins] $east_top -1 $east_step $side_tracks]
place_side [lsearch -all -inline -not -index 0 $placed {}] east $side_layer

# ============================================================================
# South: ring, scan
# ============================================================================
# Chains 0 to 8 are stitched in nine strips of the core from west to east,
# each from the bottom of its strip's west half to the bottom of its east
# half. Chains 9 and 10 (lanes) start at the west end, 11 with the ring.
set core_width [expr {$core_right - $core_left}]

# A smaller outline keeps the order of release 1.1's south pins: their
# places are worked out on that core's width and then scaled to this one,
# since the ring group's fixed pitch would otherwise overlap other pins
set south_width $core_width
if {[info exists ::env(PIN_SOUTH_REFERENCE_WIDTH)] && $::env(PIN_SOUTH_REFERENCE_WIDTH) ne ""} {
    set south_width $::env(PIN_SOUTH_REFERENCE_WIDTH)
}
set strip      [expr {$south_width / 9.0}]
set step       [lindex $south_tracks 1]

set wanted {}
foreach chain {9 10} offset {2.0 5.0} {
    lappend wanted [list scan_in\[$chain\]  [expr {$core_left + $offset}]]
    lappend wanted [list scan_out\[$chain\] [expr {$core_left + $offset + 1.0}]]
}
for {set chain 0} {$chain < 9} {incr chain} {
    set west_of_strip [expr {$core_left + $chain * $strip}]
    lappend wanted [list scan_in\[$chain\]  [expr {$west_of_strip + 0.25 * $strip}]]
    lappend wanted [list scan_out\[$chain\] [expr {$west_of_strip + 0.75 * $strip}]]
}

# The ring group sits in the west third, its clock in the middle
set ring_pins [concat ring_in_valid [bus ring_in_data] ring_rst_n ring_clk ring_out_valid [bus ring_out_data]]
set ring_start [expr {$core_left + 0.2 * $south_width}]
foreach entry [run_of $ring_pins $ring_start 1 8 $south_tracks] {
    lappend wanted $entry
}
set ring_end [expr {[lindex $entry 1] + 8 * $step}]
lappend wanted [list scan_in\[11\]  [expr {$ring_end + 1.0}]]
lappend wanted [list scan_out\[11\] [expr {$ring_end + 2.0}]]
lappend wanted [list scan_en [expr {$core_left + 0.5 * $south_width}]]
if {$south_width != $core_width} {
    set wanted [lmap entry $wanted {
        lassign $entry pin at
        list $pin [expr {$core_left + ($at - $core_left) * $core_width / $south_width}]
    }]
}

# Pins keep at least four tracks apart, moved east of a taken place in the
# order of their wanted position
lassign $south_tracks origin pitch
set last -1e9
set placed {}
foreach entry [lsort -real -index 1 $wanted] {
    lassign $entry pin at
    set at [expr {max($at, $last + 4 * $pitch)}]
    set at [expr {$origin + ceil(($at - $origin) / $pitch - 1e-6) * $pitch}]
    lappend placed [list $pin $at]
    set last $at
}
if {$last > $core_right} {
    utl::error FLW 921 "south pins run past the core edge to $last um"
}
place_side $placed south $south_layer

# ============================================================================
# Every port placed
# ============================================================================
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        utl::error FLW 922 "port [$bterm getName] has no place"
    }
}
