# ============================================================================
# macros.tcl : SRAM placement along the north edge
# ============================================================================
# West to east in data-flow order: observation SRAMs, the six R banks over
# the solver, reference SRAMs. Every macro is flush with the north edge and
# flipped so that its clock pin, at the top of the view, faces south. Its
# signal pins face a channel that it shares with its mirrored neighbour.

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

set core_left  [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top   [expr {[$core yMax] / $dbu}]

set wide_channel   16.0
set narrow_channel 10.0

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc pick {insts pattern} {
    set found [lsearch -all -inline -glob [lmap inst $insts { $inst getName }] $pattern]
    if {[llength $found] != 1} {
        utl::error FLW 911 "[llength $found] SRAMs match $pattern, one expected"
    }
    [ord::get_db_block] findInst [lindex $found 0]
}

proc width_of {inst} {
    upvar dbu dbu
    expr {[[$inst getMaster] getWidth] / $dbu}
}

proc height_of {inst} {
    upvar dbu dbu
    expr {[[$inst getMaster] getHeight] / $dbu}
}

# R180 puts the pins on the east side, MX on the west; both put the clock
# pin at the bottom
proc put {inst x orientation} {
    upvar core_top core_top dbu dbu
    set y [expr {$core_top - [height_of $inst]}]
    set x [expr {round($x * 1000.0) / 1000.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
    puts [format "Macro %-40s %-20s %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# ============================================================================
# Find the macros
# ============================================================================
set rams  [macros_of fakeram_256x128]
set banks [macros_of fakeregfile_128x64]
if {[llength $rams] != 4 || [llength $banks] != 6} {
    utl::error FLW 910 "expected 4 fakeram_256x128 and 6 fakeregfile_128x64, found [llength $rams] and [llength $banks]"
}

set obs_a [pick $rams *obs_a*]
set obs_b [pick $rams *obs_b*]
set ref_a [pick $rams *ref_a*]
set ref_b [pick $rams *ref_b*]

# ============================================================================
# Observation SRAMs, northwest
# ============================================================================
set x $core_left
put $obs_a $x R180
set x [expr {$x + [width_of $obs_a] + $wide_channel}]
put $obs_b $x MX

# ============================================================================
# R banks, north centre
# ============================================================================
set bank_width [width_of [lindex $banks 0]]
set pairs      [expr {[llength $banks] / 2}]
set span       [expr {$pairs * (2.0 * $bank_width + $narrow_channel)}]
set x          [expr {($core_left + $core_right - $span) / 2.0}]
foreach {west east} $banks {
    put $west $x R180
    set x [expr {$x + $bank_width + $narrow_channel}]
    put $east $x MX
    set x [expr {$x + $bank_width}]
}

# ============================================================================
# Reference SRAMs, northeast
# ============================================================================
set x [expr {$core_right - [width_of $ref_b]}]
put $ref_b $x MX
set x [expr {$x - $wide_channel - [width_of $ref_a]}]
put $ref_a $x R180
