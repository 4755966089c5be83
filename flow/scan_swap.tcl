# ============================================================================
# scan_swap.tcl : every flop to its scan twin
# ============================================================================
# DFFHQNxN becomes SDFHxN (DFFLQNxN becomes SDFLxN) of the same threshold
# voltage. Both store D and drive QN, so the logic keeps its polarity. The
# instance keeps its name, SE joins scan_en, and SI stays open until the
# chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} { utl::error FLW 930 "no scan_en port" }
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
            utl::error FLW 931 "[$inst getName] is a $master_name, which has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} { utl::error FLW 932 "no scan twin for $master_name" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    $inst rename ${name}__swapped
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    incr swapped
}

puts "Scan swap: $swapped flops replaced by scan flops"
