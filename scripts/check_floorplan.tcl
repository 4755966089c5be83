# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of a layout
# ============================================================================
# Reads CHECK_DEF with the LEF files in LEFS and the flow settings in
# CHECK_CONFIG. CHECK_STAGE is floorplan (utilization is judged) or placed
# (cells, keep-outs and the stitched chains are judged). Each check prints
# PASS or FAIL with its name; any FAIL, or an error, ends with exit 1.

set failures 0
set limits [dict create \
    utilization      54.0  utilization_tol 0.5 \
    aspect           1.6   aspect_tol      0.02 \
    tap_reach        30.0  halo            2.0 \
    obs_channel      16.0  bank_channel    10.0 \
    corner_reach     5.0   scan_fanout     64 \
    top_signal_layer M7    supply_layer    M8]

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS $name $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc limit {name} { dict get $::limits $name }

proc um {value} { expr {$value / $::dbu} }

# ============================================================================
# Inputs
# ============================================================================
foreach name {CHECK_DEF CHECK_CONFIG CHECK_STAGE LEFS} {
    if {![info exists ::env($name)]} { puts "FAIL inputs: $name is not set"; exit 1 }
}
set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan placed}} { puts "FAIL inputs: CHECK_STAGE is $stage"; exit 1 }

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Settings as make sees them, after the config's own references. A grade's
# config follows the base's and overrides it.
set settings {}
foreach config $::env(CHECK_CONFIG) {
    set text [open $config]
    foreach line [split [read $text] \n] {
        if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $text
}

# A grade with a fixed outline bounds utilization from above instead
set fixed_outline [expr {[info exists ::env(UTILIZATION_MAX)] && $::env(UTILIZATION_MAX) ne ""}]
if {$fixed_outline} { dict set limits utilization_max $::env(UTILIZATION_MAX) }

# Release 1.3 keeps the base's band at the floorplan in its fixed outline
set floorplan_band [expr {[info exists ::env(UTILIZATION_BAND)] && $::env(UTILIZATION_BAND) eq "1"}]

# An outline sized from its area goal states its own figure at the
# floorplan, which takes the place of the base's 54%
if {[info exists ::env(UTILIZATION_TARGET)] && $::env(UTILIZATION_TARGET) ne ""} {
    dict set limits utilization $::env(UTILIZATION_TARGET)
}

proc setting {key} {
    if {![dict exists $::settings $key]} { return "" }
    dict get $::settings $key
}

# ============================================================================
# Flow settings
# ============================================================================
result routing_layers [expr {[setting MIN_ROUTING_LAYER] in {M1 M2} && [setting MAX_ROUTING_LAYER] eq [limit top_signal_layer]}] \
    "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
if {$fixed_outline} {
    set die_setting [format "0 0 %.3f %.3f" [um [$die xMax]] [um [$die yMax]]]
    set core_setting [format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    result outline_setting [expr {[setting DIE_AREA] eq $die_setting && [setting CORE_AREA] eq $core_setting}] \
        "DIE_AREA [setting DIE_AREA] and CORE_AREA [setting CORE_AREA] against the layout's $die_setting and $core_setting"
} else {
    result utilization_setting [expr {[setting FLOORPLAN_UTILIZATION] == [limit utilization]}] \
        "FLOORPLAN_UTILIZATION [setting FLOORPLAN_UTILIZATION]"
}
result aspect_setting [expr {[setting FLOORPLAN_ASPECT] == [limit aspect]}] \
    "FLOORPLAN_ASPECT [setting FLOORPLAN_ASPECT]"

set top_level [[$tech findLayer [limit top_signal_layer]] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
            if {!$supply && [$layer getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
            if {$supply && [$layer getName] ne [limit supply_layer]} { lappend high [$bterm getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
result layers [expr {![llength $high]}] \
    [expr {[llength $high] ? "above their layers: [lrange [lsort -unique $high] 0 9]" : "signals up to [limit top_signal_layer], supply pins on [limit supply_layer]"}]

# ============================================================================
# Outline and utilization
# ============================================================================
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set aspect     [expr {$die_width / $die_height}]
result outline [expr {abs($aspect - [limit aspect]) <= [limit aspect_tol] * [limit aspect]}] \
    [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height $aspect]

set cell_area  0.0
set macro_area 0.0
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        lappend taps $inst
    } else {
        lappend cells $inst
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$fixed_outline && !($floorplan_band && $stage eq "floorplan")} {
    result utilization [expr {$utilization <= [limit utilization_max]}] \
        [format "%.2f%% of %.1f um2 at the %s stage, at most %.1f%% (cells and taps %.1f, macros %.1f)" \
            $utilization $core_area $stage [limit utilization_max] $cell_area $macro_area]
} elseif {$stage eq "floorplan"} {
    result utilization [expr {abs($utilization - [limit utilization]) <= [limit utilization_tol]}] \
        [format "%.2f%% of %.1f um2 (cells and taps %.1f, macros %.1f)" $utilization $core_area $cell_area $macro_area]
} else {
    puts [format "NOTE utilization %.2f%% after placement" $utilization]
}

# ============================================================================
# Macros
# ============================================================================
proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

set rams  [macros_of fakeram_256x128]
set banks [macros_of fakeregfile_128x64]
result macro_count [expr {[llength $rams] == 4 && [llength $banks] == 6 && [llength $macros] == 10}] \
    "[llength $rams] fakeram_256x128, [llength $banks] fakeregfile_128x64, [llength $macros] macros"

proc one_of {insts pattern} {
    set found [lsearch -all -inline -glob [lmap inst $insts { $inst getName }] $pattern]
    if {[llength $found] != 1} { return NULL }
    [ord::get_db_block] findInst [lindex $found 0]
}
set obs_a [one_of $rams *obs_a*]
set obs_b [one_of $rams *obs_b*]
set ref_a [one_of $rams *ref_a*]
set ref_b [one_of $rams *ref_b*]
result macro_names [expr {"NULL" ni [list $obs_a $obs_b $ref_a $ref_b]}] "observation and reference SRAMs found by name"
if {"NULL" in [list $obs_a $obs_b $ref_a $ref_b] || [llength $banks] != 6} {
    puts "FAIL macros: the arrangement can't be judged"
    exit 1
}

# Inside the core, on the grid, no overlaps, flush with the north edge
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set m4 [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4 getGridPatternY 0] track_origin track_count track_step

set bad_grid {}
set bad_track {}
set outside {}
set not_flush {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad_grid [$inst getName] }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    if {[$box yMax] != [$core yMax]} { lappend not_flush [$inst getName] }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {($centre - $track_origin) % $track_step} { lappend bad_track [$inst getName]; break }
    }
}
set overlaps {}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend overlaps "[$first getName]/[$second getName]"
        }
    }
}
result macro_grid    [expr {![llength $bad_grid]}]  "origins on the manufacturing grid [lsort -unique $bad_grid]"
result macro_track   [expr {![llength $bad_track]}] "signal pins on M4 tracks [lsort -unique $bad_track]"
result macro_inside  [expr {![llength $outside]}]   "inside the core [lsort -unique $outside]"
result macro_overlap [expr {![llength $overlaps]}]  "no overlaps $overlaps"
result flush         [expr {![llength $not_flush]}] "flush with the north edge of the core [lsort -unique $not_flush]"

# Pins: the clock pin faces south, the signal pins face east or west
proc pin_centre {inst name} {
    set box [[$inst findITerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc facing {inst} {
    set box [$inst getBBox]
    set clock [expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? "clk" : "rclk"}]
    lassign [pin_centre $inst $clock] x y
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    set vertical [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
    list $side $vertical
}

set wrong_clock {}
foreach inst $macros {
    if {[lindex [facing $inst] 1] ne "south"} { lappend wrong_clock [$inst getName] }
}
result orientation [expr {![llength $wrong_clock]}] "clock pins face south [lsort $wrong_clock]"

set wanted [list $obs_a east $obs_b west $ref_a east $ref_b west]
foreach {west east} $banks { lappend wanted $west east $east west }
set wrong_side {}
foreach {inst side} $wanted {
    if {[lindex [facing $inst] 0] ne $side} { lappend wrong_side "[$inst getName] faces [lindex [facing $inst] 0]" }
}
result pin_side [expr {![llength $wrong_side]}] "signal pins face their channels $wrong_side"

# Order from west to east, channels and the outer macros flush
proc left  {inst} { um [[$inst getBBox] xMin] }
proc right {inst} { um [[$inst getBBox] xMax] }
set order [concat [list $obs_a $obs_b] $banks [list $ref_a $ref_b]]
set in_order 1
for {set at 1} {$at < [llength $order]} {incr at} {
    if {[left [lindex $order $at]] < [right [lindex $order [expr {$at - 1}]]]} { set in_order 0 }
}
result macro_order $in_order "observation, R banks by index, reference from west to east"

set gaps [list [expr {[left $obs_b] - [right $obs_a]}] [limit obs_channel] \
               [expr {[left $ref_b] - [right $ref_a]}] [limit obs_channel]]
foreach {west east} $banks {
    lappend gaps [expr {[left $east] - [right $west]}] [limit bank_channel]
}
set wrong_gap {}
foreach {gap want} $gaps {
    if {abs($gap - $want) > 0.01} { lappend wrong_gap [format "%.3f for %.1f" $gap $want] }
}
result channels [expr {![llength $wrong_gap]}] "16 um between the SRAM pairs, 10 um in each bank pair $wrong_gap"
result flush [expr {[left $obs_a] == [um [$core xMin]] && [right $ref_b] == [um [$core xMax]]}] \
    "observation A flush west, reference B flush east"

set bank_left  [left [lindex $banks 0]]
set bank_right [right [lindex $banks end]]
set centre     [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
result bank_centre [expr {abs(($bank_left + $bank_right) / 2.0 - $centre) < 1.0}] \
    [format "R banks span %.3f to %.3f um around the centre %.3f" $bank_left $bank_right $centre]

# ============================================================================
# Keep-outs
# ============================================================================
set halo [expr {round([limit halo] * $dbu)}]
set in_halo {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach inst $macros {
        set keep [$inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend in_halo [$row getName]
        }
    }
}
foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            lappend in_halo [$inst getName]
        }
    }
}
result keep_out [expr {![llength $in_halo]}] \
    "no rows or cells within [limit halo] um of a macro [lrange [lsort -unique $in_halo] 0 9]"

# ============================================================================
# Taps
# ============================================================================
# A cell's two wells are shared with the rows above and below it, so each
# must reach a tap in its own row or in the row on that side
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set row_origin [$core yMin]
set tap_x {}
foreach tap $taps {
    set box [$tap getBBox]
    dict lappend tap_x [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc piece_of {y x} {
    if {![dict exists $::row_pieces $y]} { return {} }
    foreach piece [dict get $::row_pieces $y] {
        lassign $piece low high
        if {$x >= $low && $x <= $high} { return $piece }
    }
    return {}
}

# Distance from x in row y to the nearest tap of row tap_row that shares its
# well without a break in either row
proc tap_distance {y tap_row x} {
    set own [piece_of $y $x]
    set best 1e12
    if {![dict exists $::tap_x $tap_row]} { return $best }
    foreach tx [dict get $::tap_x $tap_row] {
        set distance [expr {abs($tx - $x)}]
        if {$distance >= $best} continue
        lassign $own low high
        if {$tx < $low || $tx > $high} continue
        if {![llength [piece_of $tap_row $tx]]} continue
        set best $distance
    }
    return $best
}

proc reach_of {y x} {
    set h $::row_height
    set below [expr {min([tap_distance $y $y $x], [tap_distance $y [expr {$y - $h}] $x])}]
    set above [expr {min([tap_distance $y $y $x], [tap_distance $y [expr {$y + $h}] $x])}]
    expr {max($below, $above)}
}

set reach [expr {round([limit tap_reach] * $dbu)}]
set far {}
if {$stage eq "floorplan"} {
    # Every micron of every row
    set step [expr {round($dbu)}]
    dict for {y pieces} $row_pieces {
        foreach piece $pieces {
            lassign $piece low high
            for {set x $low} {$x <= $high} {incr x $step} {
                if {[reach_of $y $x] > $reach} { lappend far [format "(%.1f %.1f)" [um $x] [um $y]]; break }
            }
        }
    }
} else {
    foreach inst $cells {
        set box [$inst getBBox]
        set y [expr {$row_origin + round(double([$box yMin] - $row_origin) / $row_height) * $row_height}]
        if {[reach_of $y [expr {([$box xMin] + [$box xMax]) / 2}]] > $reach} { lappend far [$inst getName] }
    }
}
result taps [expr {![llength $far]}] \
    "every [expr {$stage eq "floorplan" ? "row position" : "cell"}] within [limit tap_reach] um of a tap on both wells: [llength $far] beyond [lrange $far 0 5]"

# ============================================================================
# Pins
# ============================================================================
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc edge_of {name} {
    set box [pin_box $name]
    if {![llength $box]} { return none }
    lassign $box x0 y0 x1 y1
    set die [[ord::get_db_block] getDieArea]
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}
proc pin_y {name} { lassign [pin_box $name] x0 y0 x1 y1; expr {($y0 + $y1) / 2} }

set edges {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
        orx*     { set want west }
        ref_*    - coef_* - core_* { set want east }
        ring_*   - scan_* { set want south }
        default  { set want unknown }
    }
    if {[edge_of $name] ne $want} { lappend edges "$name on [edge_of $name], not $want" }
}
result port_side [expr {![llength $edges]}] "ports by interface on their edges [lrange $edges 0 9]"

# West and east pins below their SRAMs, lane A above lane B
set obs_bottom [[$obs_a getBBox] yMin]
set ref_bottom [[$ref_b getBBox] yMin]
set high_pins {}
set lane_a {}
set lane_b {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match orxa_* $name]} { lappend lane_a [list $name [pin_y $name]] }
    if {[string match orxb_* $name]} { lappend lane_b [list $name [pin_y $name]] }
    if {[string match orx* $name] && [pin_y $name] > $obs_bottom} { lappend high_pins $name }
    if {[regexp {^(ref_|coef_)} $name] && [pin_y $name] > $ref_bottom} { lappend high_pins $name }
}
result pins_below_srams [expr {![llength $high_pins]}] "lane, reference and coefficient pins below the SRAMs [lrange $high_pins 0 5]"

set lowest_a  [tcl::mathfunc::min {*}[lmap pin $lane_a { lindex $pin 1 }]]
set highest_b [tcl::mathfunc::max {*}[lmap pin $lane_b { lindex $pin 1 }]]
result lane_order [expr {$lowest_a > $highest_b}] "lane A above lane B"

foreach lane {a b} {
    set pins  [set lane_$lane]
    set clock [pin_y orx${lane}_clk]
    set above [llength [lsearch -all [lmap pin $pins { expr {[lindex $pin 1] > $clock} }] 1]]
    set below [llength [lsearch -all [lmap pin $pins { expr {[lindex $pin 1] < $clock} }] 1]]
    result lane_${lane}_clock [expr {abs($above - $below) <= 1}] "orx${lane}_clk between $above pins above and $below below"
}

lassign [pin_box core_clk] x0 y0 x1 y1
set corner [expr {hypot([um [$die xMax]] - [um $x1], [um $y0] - [um [$die yMin]])}]
result core_clk_corner [expr {[edge_of core_clk] in {east south} && $corner <= [limit corner_reach]}] \
    [format "core_clk %.2f um from the southeast corner" $corner]
set apart [expr {abs([um [pin_y core_rst_n]] - [um [pin_y core_clk]])}]
result core_rst_near [expr {[edge_of core_rst_n] eq "east" && $apart <= [limit corner_reach]}] \
    [format "core_rst_n %.2f um from core_clk" $apart]

# ============================================================================
# Scan
# ============================================================================
proc master_of {inst} { [$inst getMaster] getName }
proc is_flop {inst} { regexp {^(DFF|SDF|ASYNC_DFF)} [master_of $inst] }
proc is_scan_flop {inst} { regexp {^SDF[HL]x} [master_of $inst] }

proc input_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { lappend found $iterm } }
    return $found
}

# Through buffers and inverters: {port NAME}, {inst INST PIN} or {none}
proc source_of {net} {
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        set inputs [input_iterms $inst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]] || [llength $inputs] != 1} {
            return [list inst $inst [[$driver getMTerm] getName]]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return none
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
        set source [source_of $net]
        if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
        if {[lindex $source 0] ne "inst" || ![string match ICG* [master_of [lindex $source 1]]]} { return "" }
        set net [[[lindex $source 1] findITerm CLK] getNet]
    }
    return ""
}

proc is_first_stage {inst} {
    set source [source_of [[$inst findITerm D] getNet]]
    switch [lindex $source 0] {
        port { return [expr {[lindex $source 1] in $::async_inputs}] }
        inst {
            set driver [lindex $source 1]
            return [expr {[is_flop $driver] && [clock_of $driver] ne [clock_of $inst]}]
        }
    }
    return 0
}

set async_inputs [setting SCAN_ASYNC_INPUTS]
set flops {}
set plain {}
foreach inst $cells {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    } elseif {[is_flop $inst] || [regexp {^(DHL|DLL)} [master_of $inst]]} {
        lappend plain [$inst getName]
    }
}
result scan_flops [expr {![llength $plain] && [llength $flops]}] \
    "[llength $flops] scan flops, [llength $plain] others [lrange $plain 0 5]"

# scan_en reaches every SE pin through buffers alone, each net within the fanout
set se_bad {}
set se_fanout 0
foreach inst $flops {
    set source [source_of [[$inst findITerm SE] getNet]]
    if {$source ne {port scan_en}} { lappend se_bad [$inst getName] }
}
set nets [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]]} {
            incr tree_buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    set se_fanout [expr {max($se_fanout, $loads)}]
}
# The tree is built after global placement
set tree_ok [expr {$stage eq "floorplan" || ($se_fanout <= [limit scan_fanout] && $tree_buffers > 0)}]
result scan_enable [expr {![llength $se_bad] && $tree_ok}] \
    "SE pins from scan_en through $tree_buffers buffers, largest fanout $se_fanout [lrange $se_bad 0 5]"

if {$stage eq "floorplan"} {
    if {$failures} { puts "check_floorplan: $failures failed"; exit 1 }
    puts "check_floorplan: all passed"
    exit 0
}

# Chains, traced back from each scan_out port along SI
set domains {}
foreach entry [setting SCAN_DOMAINS] {
    lassign [split $entry :] clock count
    for {set n 0} {$n < $count} {incr n} { lappend domains $clock }
}
set on_chain {}
set lengths {}
set chain_errors {}
for {set index 0} {$index < [llength $domains]} {incr index} {
    set clock [lindex $domains $index]
    set out [$block findBTerm "scan_out\[$index\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { lappend chain_errors "$index: no scan_out"; continue }
    set source [source_of [$out getNet]]
    set length 0
    set last 1
    while {[lindex $source 0] eq "inst"} {
        set inst [lindex $source 1]
        if {![is_scan_flop $inst] || [lindex $source 2] ne "QN"} {
            lappend chain_errors "$index: [$inst getName] ([master_of $inst]) in the chain"; break
        }
        if {[dict exists $on_chain $inst]} { lappend chain_errors "$index: [$inst getName] twice"; break }
        dict set on_chain $inst $index
        if {[clock_of $inst] ne $clock} { lappend chain_errors "$index: [$inst getName] on [clock_of $inst]" }
        if {$last && [is_first_stage $inst]} { lappend chain_errors "$index: ends on first stage [$inst getName]" }
        set last 0
        incr length
        set source [source_of [[$inst findITerm SI] getNet]]
    }
    if {$source ne [list port "scan_in\[$index\]"]} {
        lappend chain_errors "$index: starts at '$source' after $length flops"
    }
    lappend lengths $length
}
set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
result chain [expr {![llength $chain_errors] && !$off_chain}] \
    "[llength $lengths] chains of $lengths flops, $off_chain flops on none [lrange $chain_errors 0 5]"

set core_lengths [lrange $lengths 0 8]
if {[llength $core_lengths] == 9} {
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    result chain_balance [expr {$spread <= 1}] "core_clk chains differ by $spread flops"
}

if {$failures} { puts "check_floorplan: $failures failed"; exit 1 }
puts "check_floorplan: all passed"
exit 0
