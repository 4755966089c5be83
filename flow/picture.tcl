# ============================================================================
# picture.tcl : image of a layout from its DEF
# ============================================================================
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

# The viewer draws nothing until the window has had its first events, so
# the image is tried again after a short pause
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
# A routed layout shows its clock nets over the cells
if {$::env(ROUTING)} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
} else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Instances named MARK* are drawn in red, and those listed in column 2 of
# the MARK_USED table (the spares that a metal-only change uses) in yellow.
# A module is the name's first field after the prefix (spare_007 of
# spare_007_g08).
set used {}
set use_table [expr {[info exists ::env(MARK_USED)] && $::env(MARK_USED) ne ""}]
if {$use_table} {
    set table [open $::env(MARK_USED)]
    foreach line [lrange [split [string trim [read $table]] "\n"] 1 end] {
        dict set used [lindex [split $line "\t"] 1] 1
    }
    close $table
}

set modules {}
set used_boxes {}
if {[info exists ::env(MARK)] && $::env(MARK) ne ""} {
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match "$::env(MARK)*" $name]} continue
        set is_used [dict exists $used $name]
        set group [expr {$is_used ? 1 : 4}]
        incr marked [select -type Inst -name $name -highlight $group]

        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$is_used} { lappend used_boxes $corners }
        set module [lindex [split [string range $name [string length $::env(MARK)] end] _] 0]
        if {[dict exists $modules $module]} {
            lassign [dict get $modules $module] x0 y0 x1 y1
            lassign $corners u0 v0 u1 v1
            set corners [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
        }
        dict set modules $module $corners
    }
    gui::clear_selections
    puts "picture: $marked instances in [dict size $modules] modules marked, [llength $used_boxes] of them as used"
    if {$use_table && [llength $used_boxes] != [dict size $used]} {
        puts "Error: [dict size $used] instances listed in $::env(MARK_USED), [llength $used_boxes] of them found"
        exit 1
    }
}

set die  [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
for {set try 0} {$try < 20 && ![file exists $::env(IMAGE)]} {incr try} {
    gui::pause 250
    save_image -area $area -width $::env(WIDTH) $::env(IMAGE)
}
if {![file exists $::env(IMAGE)]} {
    puts "Error: no image written to $::env(IMAGE)"
    exit 1
}

# ============================================================================
# Markers
# ============================================================================
# A cell is a few pixels across at the documents' width, so the marks are
# drawn again on the saved image at a size in pixels. With a table of used
# spares, each used one gets a yellow disc and the unused ones keep their
# small red cells. The discs' black edges go down first, so that the used
# cells of one module merge into one yellow patch. Without a table, each
# module gets a red ring.
if {[dict size $modules] > 0} {
    lassign [exec identify -format "%w %h" $::env(IMAGE)] width height
    set scale_x [expr {double($width) / ([$die xMax] - [$die xMin])}]
    set scale_y [expr {double($height) / ([$die yMax] - [$die yMin])}]
    set least [expr {max(6, round($width / 150.0))}]
    set stroke [expr {max(2, round($width / 450.0))}]

    set centres {}
    set boxes [expr {$use_table ? $used_boxes : [dict values $modules]}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x [expr {(($x0 + $x1) / 2.0 - [$die xMin]) * $scale_x}]
        set y [expr {([$die yMax] - ($y0 + $y1) / 2.0) * $scale_y}]
        set reach [expr {round(hypot(($x1 - $x0) * $scale_x, ($y1 - $y0) * $scale_y) / 2.0)}]
        lappend centres $x $y [expr {max($least, $reach + ($use_table ? 0 : 2 * $stroke))}]
    }

    if {$use_table} {
        set draw [list -stroke none -fill "#000000"]
        foreach {x y radius} $centres {
            lappend draw -draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + $radius + $stroke}] $y]
        }
        lappend draw -fill "#ffff00"
    } else {
        set draw [list -fill none -stroke "#ff3030" -strokewidth $stroke]
    }
    foreach {x y radius} $centres {
        lappend draw -draw [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + $radius}] $y]
    }
    exec -ignorestderr convert $::env(IMAGE) {*}$draw $::env(IMAGE)
    puts "picture: [llength $boxes] markers drawn, at least $least pixels in radius"
}
exit
