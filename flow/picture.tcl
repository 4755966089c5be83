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

# Instances named MARK* are drawn in a highlight colour, and those listed
# in column 2 of the MARK_USED table (the spares that a metal-only change
# uses) in a second one
set used {}
if {[info exists ::env(MARK_USED)] && $::env(MARK_USED) ne ""} {
    foreach line [lrange [split [string trim [read [open $::env(MARK_USED)]]] "\n"] 1 end] {
        dict set used [lindex [split $line "\t"] 1] 1
    }
}
if {[info exists ::env(MARK)] && $::env(MARK) ne ""} {
    set marked 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match "$::env(MARK)*" $name]} continue
        set group [expr {[dict exists $used $name] ? 1 : 4}]
        incr marked [select -type Inst -name $name -highlight $group]
    }
    gui::clear_selections
    puts "picture: $marked instances marked, [dict size $used] of them as used"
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
exit
