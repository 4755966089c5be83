# ============================================================================
# route_guards.tcl : register file pins reached as the SRAM's are
# ============================================================================
# The register file's M4 obstruction stops 100 nm inside its sides, while
# its supply stripes reach to 48 nm from them and its pins sit on the edge,
# one every three tracks. The router then lands vias and stubs in that gap,
# next to the stripe ends, and leaves hundreds of spacing and end-of-line
# faults. For routing, the obstruction is drawn over the whole macro, as the
# 256x128 SRAM's is, so that every pin is reached from outside on M4. The
# routed layout is checked against the kit's own view of the macro.

set db     [ord::get_db]
set master [$db findMaster $::env(GUARDED_MACRO)]
if {$master eq "NULL"} { utl::error FLW 980 "no macro $::env(GUARDED_MACRO)" }
set layer  [[$db getTech] findLayer M4]

odb::dbBox_create $master $layer 0 0 [$master getWidth] [$master getHeight]
puts "Route guards: M4 obstruction of $::env(GUARDED_MACRO) drawn over its whole outline"
