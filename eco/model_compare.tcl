# ============================================================================
# model_compare.tcl : boundary timing of one hand-off view, flat or model
# ============================================================================
# One side of the comparison of a hand-off timing model with flat timing
# (make handoff-models, eco/model_check.mk). SIDE=flat reads the delivered
# netlist with the delivered SPEF and the kit's views; SIDE=model reads the
# view's Liberty model instantiated alone in a wrapper whose ports are the
# block's. Both sides then read the same stand-alone SDC, unedited: the same
# clocks, port delays, drive, loads, uncertainties, derates and exceptions.
#
# Method. Each side reports, per port group (the port or bus name without
# its index), per kind (input setup, input hold, output max, output min) and
# per related clock (the clock that captures at an input, the clock of the
# output delay at an output), the worst slack of the paths that start at
# the group's inputs or end at its outputs. With the same SDC on both sides
# the two slacks differ only by what the model gets wrong: a view written
# at another corner, or with its arcs scaled, moves the slack of every group
# it touches by the arc's error. Slack is compared rather than the arc
# values, because slack is what the integrator reads, and it brings in the
# model exactly as the reader uses it (early and late tables, derates,
# interpolation at the operating point).
#
# The one figure that differs by design is a path delay with
# -ignore_clock_latency (the reset pins). Inside the block its required time
# leaves out the capture clock's insertion delay; the model's setup arc is
# measured from the block's clock pin, with that insertion delay already
# taken off, and a setup arc cannot carry "ignore the latency". For such a
# path the compared figure is therefore slack plus the target clock delay
# on both sides (the latency put back the same way on each), and both raw
# slacks are listed as well. Views written with RESET_ARCS=1 carry that
# insertion in their reset arcs and are compared on raw slack within the
# group's tolerance on both sides; for them the flat side also names the
# capture register of each reset path and its clock arrival (the latency
# column), which the arcs already hold.
#
# Environment: SIDE, LIBS, SDC, VIEW, OUT, and
#   flat : NETLIST, SPEF, DESIGN
#   model: MODEL (the view's Liberty), WRAPPER (Verilog), WRAPPER_TOP
#   RESET_ARCS=1 for the capture registers
# Output: a tab-separated table, one line per group, kind and clock.

proc fail {message} { puts "FAIL model-compare: $message"; exit 1 }

foreach name {SIDE LIBS SDC VIEW OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set side $::env(SIDE)
switch -- $side {
    flat    { set needed {NETLIST SPEF DESIGN} }
    model   { set needed {MODEL WRAPPER WRAPPER_TOP} }
    default { fail "SIDE is '$side', not flat or model" }
}
foreach name $needed {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name [concat SDC $needed] {
    if {$name in {DESIGN WRAPPER_TOP}} continue
    if {![file exists $::env($name)]} { fail "no $name $::env($name)" }
}
foreach lib $::env(LIBS) {
    if {![file exists $lib]} { fail "no Liberty file $lib" }
}

set start [clock seconds]
if {[catch {

# ============================================================================
# Design
# ============================================================================
foreach lib $::env(LIBS) { read_liberty $lib }
if {$side eq "flat"} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design $::env(WRAPPER_TOP)
    set instances [get_cells *]
    if {[llength $instances] != 1} { fail "the wrapper holds [llength $instances] instances, not one" }
    set cell [get_property $instances ref_name]
    puts "model: instance [get_full_name $instances] of $cell from $::env(MODEL)"
}
read_sdc $::env(SDC)

# ============================================================================
# Flat parasitics, as the hand-off read check reads them
# ============================================================================
# Outputs that drive nothing need no parasitics; every other driver must
# have them, or the flat side is timed on bare pins
if {$side eq "flat"} {
    read_spef $::env(SPEF)
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "annotation report not understood"
    }
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { set pin [get_ports -quiet $name] }
        if {![llength $pin]} { fail "unannotated driver $name not found in the netlist" }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL"} {
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
                fail "driver $name has loads and no parasitics"
            }
        }
    }
    puts "flat: $unannotated unannotated drivers, none with loads"
}
puts "$side: read in [expr {[clock seconds] - $start}] s"

# ============================================================================
# Ports whose path delays ignore clock latency
# ============================================================================
# Read from the SDC's own -from lists, evaluated in this session
set ignore_latency {}
set file [open $::env(SDC)]
set text [regsub -all {\\\n} [read $file] " "]
close $file
foreach line [split $text \n] {
    if {![regexp {^\s*set_(max|min)_delay\s} $line] || ![regexp -- {-ignore_clock_latency} $line]} continue
    if {![regexp -- {-from\s+(\[get_ports\s+[^\]]+\])} $line -> from]} {
        puts "note: -ignore_clock_latency without a port list, compared as it stands: $line"
        continue
    }
    foreach port [eval [string range $from 1 end-1]] { dict set ignore_latency [get_full_name $port] 1 }
}
puts "$side: path delays that ignore clock latency from [lsort -dictionary [dict keys $ignore_latency]]"

# ============================================================================
# Port groups
# ============================================================================
# Clock sources are no boundary data ports: their paths are the clock trees
set clock_ports {}
foreach clk [all_clocks] {
    foreach source [get_property $clk sources] { dict set clock_ports [get_full_name $source] 1 }
}
proc group_of {name} { regsub {\[[0-9]+\]$} $name "" }

set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_ports $name]} continue
    set direction [get_property $port direction]
    dict lappend groups [list [group_of $name] $direction] $port
}

# ============================================================================
# Worst slack per group, kind and related clock
# ============================================================================
# Inputs: every path from the group's ports, by the clock that captures it.
# Outputs: every path to the group's ports, by the clock of the output delay.
# One path per endpoint, enough endpoints to hold them all.
#
# Inputs are asked for one capture clock at a time. In the model an input
# that reaches flops of two clocks is one endpoint with a check arc to each
# clock, and one path per endpoint would keep only the worse of the two
# (the lane reset pins, which reach their lane's and the ring's flops).
set out [open $::env(OUT).tmp w]
puts $out [join {view side group kind clock ends slack port figure ignored latency registers} \t]

set capture_registers [expr {$side eq "flat" && [info exists ::env(RESET_ARCS)] && $::env(RESET_ARCS) eq "1"}]

proc seconds_to_ps {value} { expr {$value * 1e12} }

# Each search frees the paths of the one before, so they are taken at once.
# A reset path's latency is the capture clock's early arrival at its
# register's clock pin, even though the path ignores it. It is read from
# the path, because arrivals read between searches can come back as 0 in
# the shift views.
proc take_ends {ends direction} {
    upvar worst worst registers registers
    foreach end $ends {
        set clk [$end target_clk]
        if {$clk eq "NULL" || $clk eq ""} { set clk_name none } else { set clk_name [get_name $clk] }
        set path [$end path]
        if {$direction eq "input"} {
            set port [get_full_name [[$path start_path] pin]]
        } else {
            set port [get_full_name [$end pin]]
        }
        set slack [seconds_to_ps [$end slack]]
        set latency [seconds_to_ps [$end target_clk_delay]]
        set ignored [expr {[$end is_path_delay] && [dict exists $::ignore_latency $port]}]
        set figure [expr {$ignored ? $slack + $latency : $slack}]
        if {$ignored && $::capture_registers} {
            dict set registers $clk_name [get_full_name [get_cells -of_objects [$end pin]]] 1
        }
        if {![dict exists $worst $clk_name]} {
            dict set worst $clk_name [list 0 $slack $port $figure $ignored $latency]
        }
        lassign [dict get $worst $clk_name] count w_slack w_port w_figure w_ignored w_latency
        incr count
        if {$figure < $w_figure} {
            dict set worst $clk_name [list $count $slack $port $figure $ignored $latency]
        } else {
            dict set worst $clk_name [list $count $w_slack $w_port $w_figure $w_ignored $w_latency]
        }
    }
}

dict for {key ports} $groups {
    lassign $key group direction
    foreach {kind path_delay} [expr {$direction eq "input" ? {input_setup max input_hold min} \
                                                          : {output_max max output_min min}}] {
        set worst {}
        set registers {}
        if {$direction eq "input"} {
            foreach clk [all_clocks] {
                take_ends [find_timing_paths -from $ports -to $clk -path_delay $path_delay \
                             -group_path_count 1000 -endpoint_path_count 1] input
            }
        } else {
            take_ends [find_timing_paths -to $ports -path_delay $path_delay \
                         -group_path_count 1000 -endpoint_path_count 1] output
        }
        if {![dict size $worst]} {
            puts $out [join [list $::env(VIEW) $side $group $kind - 0 - - - 0 - -] \t]
        }
        dict for {clk_name figures} $worst {
            lassign $figures count slack port figure ignored latency
            set captured "-"
            if {[dict exists $registers $clk_name]} {
                set captured [join [lsort [dict keys [dict get $registers $clk_name]]] ,]
            }
            puts $out [join [list $::env(VIEW) $side $group $kind $clk_name $count \
                               [format %.3f $slack] $port [format %.3f $figure] $ignored [format %.3f $latency] $captured] \t]
        }
    }
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)

} message]} { fail $message }

puts "$side: done in [expr {[clock seconds] - $start}] s"
