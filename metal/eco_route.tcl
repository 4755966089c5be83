# ============================================================================
# eco_route.tcl : connection edits and routing of the touched nets
# ============================================================================

foreach name {BASE_DEF EDITS TOUCHED RESULT_DEF LEFS THREADS} {
    if {![info exists ::env($name)]} { utl::error ECO 10 "$name is not set" }
}

# ============================================================================
# Release 1.4's final layout
# ============================================================================
# Read from its DEF: the router stalls on wires of a database that carry
# their routing state, and the untouched nets are held below anyway
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(BASE_DEF)
set_thread_count $::env(THREADS)

set block [ord::get_db_block]

# ============================================================================
# Connection edits
# ============================================================================
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} { utl::error ECO 11 "net $name exists already" }
    odb::dbNet_create $::block $name
}

# Names as the netlist writes them; the database keeps bus brackets escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$::block findInst [db_name $inst_name]] }
    if {$inst eq "NULL"} { utl::error ECO 12 "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error ECO 13 "no pin $inst_name/$pin" }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { set net [$::block findNet [db_name $net_name]] }
    if {$net eq "NULL"} { utl::error ECO 14 "no net $net_name" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

source $::env(EDITS)

set touched {}
foreach name [split [string trim [read [open $::env(TOUCHED)]]] "\n"] {
    dict set touched [db_name $name] 1
}
puts "eco: [dict size $touched] nets touched"

# ============================================================================
# Held nets
# ============================================================================
# Every untouched net becomes special, its wire shapes special boxes, so
# that the router takes them as fixed metal: it would move a regular wire
# of a neighbour or a clock trunk to make way, whatever its wire type.
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held  0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held with $boxes shapes"

# ============================================================================
# Routing of the touched nets
# ============================================================================
# The touched nets keep to M2 to M5, the layers that their old wiring
# used, so that the M6 and V5 masks stay as made
set_routing_layers -signal M2-M5
global_route -critical_nets_percentage 0 -verbose
detailed_route -no_timing -droute_end_iter 64 -output_drc [file rootname $::env(RESULT_DEF)]_drc.rpt -verbose 1

set opens 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error ECO 15 "touched net $name is gone" }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        puts "eco: net $name has no wire"
        incr opens
    }
}
if {$opens > 0} { utl::error ECO 16 "$opens touched nets were not routed" }

write_def $::env(RESULT_DEF)
