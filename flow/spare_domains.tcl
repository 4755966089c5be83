# ============================================================================
# spare_domains.tcl : spare flops of the other clock domains
# ============================================================================
# Runs after global placement, ahead of the scan stitch. The modules nearest
# the centre of each domain's flops take that domain's clock on their flops,
# so that a change there finds spare flops of its own clock, on its own tree
# and, once stitched, on its own chain. clock_net_of comes from
# spare_cells.tcl, sourced before global placement in this session.

set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
set prefix $::env(SPARE_PREFIX)

# ============================================================================
# Modules
# ============================================================================
set table_file $::env(RESULTS_DIR)/spare_modules.tsv
set handle [open $table_file]
set modules {}
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lappend modules [split $line \t]
}
close $handle
if {![llength $modules]} { utl::error FLW 987 "no spare modules in $table_file" }

proc module_flops {name} {
    set flops {}
    for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
        set inst [[ord::get_db_block] findInst ${name}_f$index]
        if {$inst eq "NULL"} { utl::error FLW 988 "no spare flop ${name}_f$index" }
        lappend flops $inst
    }
    return $flops
}

# ============================================================================
# Domains
# ============================================================================
set assigned {}
foreach entry $::env(SPARE_DOMAINS) {
    lassign [split $entry :] clock count
    set net [clock_net_of $clock]
    set sum_x 0
    set sum_y 0
    set flops 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || [string match $prefix* [$inst getName]]} continue
        if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr flops
    }
    if {!$flops} { utl::error FLW 984 "no flops on $clock" }
    set centre_x [expr {$sum_x / $flops / $dbu}]
    set centre_y [expr {$sum_y / $flops / $dbu}]

    set order {}
    foreach module $modules {
        lassign $module name kind grid_x grid_y x0 y0 x1 y1
        if {[dict exists $assigned $name]} continue
        lappend order [list [expr {abs(($x0 + $x1) / 2 - $centre_x) + abs(($y0 + $y1) / 2 - $centre_y)}] $name]
    }
    foreach pick [lrange [lsort -real -index 0 $order] 0 [expr {$count - 1}]] {
        lassign $pick distance name
        dict set assigned $name $clock
        foreach flop [module_flops $name] {
            [$flop findITerm CLK] disconnect
            [$flop findITerm CLK] connect $net
        }
        puts [format "Spare domain %-9s %s, %.1f um from the centre of its %d flops at (%.1f, %.1f)" \
            $clock $name $distance $flops $centre_x $centre_y]
    }
}

# ============================================================================
# Table
# ============================================================================
set handle [open $table_file w]
puts $handle "# module\tdomain\tkind\tgrid_x\tgrid_y\tx0\ty0\tx1\ty1"
foreach module $modules {
    set name [lindex $module 0]
    set domain $::env(SPARE_CORE_CLOCK)
    if {[dict exists $assigned $name]} { set domain [dict get $assigned $name] }
    puts $handle [join [linsert $module 1 $domain] \t]
}
close $handle
