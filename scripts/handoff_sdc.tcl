# ============================================================================
# handoff_sdc.tcl : stand-alone constraints for one mode and corner
# ============================================================================

foreach name {LEFS LIBS DEF SPEF SDC MODE CORNER OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 1
    }
}
foreach name {DEF SPEF SDC} {
    if {![file exists $::env($name)]} { puts "FAIL inputs: no $name $::env($name)"; exit 1 }
}

# ============================================================================
# Design and parasitics
# ============================================================================
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)

# The flat layout's names hold slashes, so the SPEF divides paths with
# another character, which the reader must use too
proc read_parasitics {} {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(SPEF)] 1]
    if {$divider eq ""} { puts "FAIL inputs: no DIVIDER in $::env(SPEF)"; exit 1 }
    sta::set_path_divider $divider
    read_spef $::env(SPEF)
    sta::set_path_divider /
}
read_parasitics

# ============================================================================
# Block constraints, one command at a time
# ============================================================================
# Each command runs as sign-off runs it. Port lists held in variables are
# written out in place, and every delay against a clock arrival is kept
# aside until the arrivals of the finished session are known.
set ::clock_tree_built 1

set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file

# The source's own banner gives way to the generated one
while {[llength $lines] && [regexp {^#} [lindex $lines 0]]} { set lines [lrange $lines 1 end] }

set items      {}
set lists      {}
set references {}
set last_clock -1
set command    ""

proc fail {message} { puts "FAIL $::env(MODE) $::env(CORNER): $message"; exit 1 }

proc expand {text} {
    foreach {name value} $::lists { regsub -all "\\\$$name\\M" $text [string map {\\ \\\\ & \\&} $value] text }
    return $text
}

foreach line $lines {
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend items [list text $line]
        continue
    }
    append command $line \n
    if {![info complete $command]} continue
    set command [string trim $command]
    set text [regsub -all {\\\n\s*} $command " "]

    if {[regexp {^source\s+(\S+)$} $text -> path]} {
        set had [llength [info procs ::at_mean_arrival]]
        if {[catch { uplevel #0 $command } message]} { fail "source $path: $message" }
        if {$had || ![llength [info procs ::at_mean_arrival]]} {
            fail "sources $path, which holds more than the clock arrival procedures"
        }
        lappend items [list dropped]
    } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
        if {[catch { uplevel #0 $command } message]} { fail "$text: $message" }
        set value [set ::$name]
        if {[lindex $value 0] ne "-clock" || [lindex $value 2] ne "-reference_pin"} {
            fail "$name is '$value', not a clock with a reference pin: is the clock tree there?"
        }
        dict set references $name [list $clock [lindex $value 3]]
        lappend items [list dropped]
    } elseif {[regexp {^set\s+(\w+)\s+(\[.*\])$} $text -> name value]} {
        if {[catch { uplevel #0 $command } message]} { fail "$text: $message" }
        lappend lists $name [expand $value]
        lappend items [list dropped]
    } else {
        if {[catch { uplevel #0 $command } message]} { fail "$text: $message" }
        set text [expand $text]
        if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.+)$} \
                 $text -> verb name side budget rest]} {
            if {![dict exists $references $name]} { fail "\$$name is no clock arrival: $text" }
            if {![string is double -strict $budget]} { fail "budget '$budget' is no number: $text" }
            lappend items [list delay $verb $name $side $budget $rest]
        } elseif {[string first "\$" $text] >= 0 || [string first "at_mean_arrival" $text] >= 0} {
            fail "unresolved variable in: $text"
        } else {
            lappend items [list text $text]
            if {[regexp {^create_clock\s} $text]} { set last_clock [expr {[llength $items] - 1}] }
        }
    }
    set command ""
}
if {$command ne ""} { fail "unfinished command at the end of $::env(SDC)" }
if {$last_clock < 0} { fail "no create_clock in $::env(SDC)" }
if {![dict size $references]} { fail "no port delay against a clock arrival in $::env(SDC)" }

# ============================================================================
# Arrivals at the reference registers
# ============================================================================
# A port delay counts from the reference register's clock arrival, late for
# -max and early for -min, at inputs and outputs alike.
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} { fail "[get_name $clock] is not propagated" }
}
read_parasitics

set arrivals {}
dict for {name reference} $references {
    lassign $reference clock pin
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    foreach value [list $early $late] {
        if {![string is double -strict $value]} { fail "no arrival of $clock at [get_full_name $pin]" }
    }
    dict set arrivals $name [list $clock [get_full_name $pin] $early $late [mean_clock_arrival $clock]]
}

proc figure {verb side budget early late} {
    set arrival [expr {$side eq "max" ? $late : $early}]
    expr {$verb eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}
}

# ============================================================================
# Stand-alone file
# ============================================================================
set design [current_design]
set name   [file tail $::env(OUT)]
set rule   "# [string repeat = 76]"

set out [open $::env(OUT).tmp w]
puts $out $rule
puts $out "# $name : $::env(MODE) mode at $::env(CORNER), stand-alone, ps and fF"
puts $out $rule
puts $out "# Generated by scripts/handoff_sdc.tcl (make handoff) from $::env(SDC),"
puts $out "# the final layout and its extracted parasitics. Not to be edited."
puts $out "#"
puts $out "# Port delays of the block's constraints count from the mean clock"
puts $out "# arrival at its registers. Here they are plain figures against the"
puts $out "# clock edge: the budget, plus the arrival for an input and minus it for"
puts $out "# an output, at the register nearest that mean, late for -max, early"
puts $out "# for -min:"
puts $out "#"
puts $out [format "#   %-9s %-52s %9s %9s %9s" clock register early late mean]
dict for {name arrival} $arrivals {
    lassign $arrival clock pin early late mean
    puts $out [format "#   %-9s %-52s %9.3f %9.3f %9.3f" $clock $pin $early $late $mean]
}
puts $out ""

# A blank line that only parted dropped lines from the next group goes too
set index 0
set previous ""
set dropped 0
foreach item $items {
    set kind [lindex $item 0]
    if {$kind eq "dropped"} {
        set dropped 1
    } elseif {$kind eq "text"} {
        set line [lindex $item 1]
        if {$line ne "" || !($previous eq "" || ($dropped && [string match "#*" $previous]))} {
            puts $out $line
            set previous $line
            set dropped 0
        }
    } else {
        lassign $item kind verb name side budget rest
        lassign [dict get $arrivals $name] clock pin early late
        set previous [format "%s -clock %s -%s %9.3f %s" $verb $clock $side [figure $verb $side $budget $early $late] $rest]
        puts $out $previous
        set dropped 0
    }
    if {$index == $last_clock} {
        set previous "set_propagated_clock \[all_clocks\]"
        puts $out ""
        puts $out "# Clock trees are built"
        puts $out $previous
    }
    incr index
}
close $out
file rename -force $::env(OUT).tmp $::env(OUT)
puts "wrote $::env(OUT)"
