# ============================================================================
# handoff_read.tcl : delivered views read as an integrator reads them
# ============================================================================

proc fail {message} { puts "FAIL read: $message"; exit 1 }

foreach name {NETLIST LIBS SPEF SDC DESIGN RESULT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {NETLIST SPEF SDC} {
    if {![file exists $::env($name)]} { fail "no $name $::env($name)" }
}

if {[catch {

# ============================================================================
# Delivered netlist, constraints and parasitics
# ============================================================================
foreach lib $::env(LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Outputs that drive nothing (unused SRAM bits, adder carries) need no
# parasitics, and every other driver must have them
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "annotation report not understood"
}
set idle 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { fail "unannotated driver $name not found in the netlist" }
    # A driver pin left unconnected has no net at all
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] || [llength $ports]} { fail "driver $name has loads and no parasitics" }
    }
    incr idle
}
if {$idle != $unannotated} { fail "$unannotated unannotated drivers reported, $idle listed" }

# ============================================================================
# Constraint coverage
# ============================================================================
sta::with_output_to_variable coverage { check_setup -verbose }
if {[string trim $coverage] ne ""} {
    puts $coverage
    fail "check_setup is not clean"
}

# ============================================================================
# Worst slack
# ============================================================================
proc worst_to_outputs {side} {
    set worst ""
    foreach port [all_outputs] {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { fail "no output port has a $side slack" }
    return $worst
}

set result [open $::env(RESULT) w]
puts $result [format "%-14s %12.4f" setup        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $result [format "%-14s %12.4f" hold         [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $result [format "%-14s %12.4f" output_setup [worst_to_outputs max]]
puts $result [format "%-14s %12.4f" output_hold  [worst_to_outputs min]]
puts $result [format "%-14s %12d"   unannotated  $unannotated]
close $result

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

} message]} { fail $message }

puts "read: done"
