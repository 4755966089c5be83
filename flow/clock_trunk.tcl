# ============================================================================
# clock_trunk.tcl : core_clk trunk and tree builder settings
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
if {$trunk_master eq "NULL"} { utl::error FLW 950 "no cell $::env(CLOCK_TRUNK_CELL)" }

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 951 "clock port $name is missing or unconnected"
    }
    $bterm getNet
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

# A clock gate whose gated net clocks SRAM pins alone
proc is_sram_gate {inst} {
    if {![is_gate $inst]} { return 0 }
    set loads [lsearch -all -inline -not -exact [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}
    }] ""]
    expr {[llength $loads] && [llength [lsearch -all -inline -not [lmap load $loads { [$load getMaster] isBlock }] 1]] == 0}
}

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================
# The builder would put the SRAMs on a macro tree of their own, clocked far
# from their neighbouring flops. Their pins are hung on the register tree
# once it is built (sram_clocks.tcl), so they are recorded on the block.
# An SRAM pin behind a clock gate of its own goes with its gate.
set core_net [port_net core_clk]
set sram_pins {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![is_sram_gate $inst]} continue
    lappend sram_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
if {![llength $sram_pins]} { utl::error FLW 952 "no SRAM clock pin on core_clk" }
odb::dbStringProperty_create $block sram_clock_pins $sram_pins
puts "Clock trunk: [llength $sram_pins] SRAM clock pins taken off core_clk"

# ============================================================================
# Root at the centre of the registers
# ============================================================================
# Registers behind a clock gate count at their own places, so the root
# lands at the centre of mass of the whole domain
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        set gated [[$inst findITerm GCLK] getNet]
        set loads [lsearch -all -inline -not -exact [lmap load [$gated getITerms] {
            expr {[$load isInputSignal] ? [$load getInst] : ""}
        }] ""]
    } else {
        set loads [list $inst]
    }
    foreach load $loads {
        lassign [centre_of $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr registers
    }
}
set root_x [expr {$sum_x / $registers / $dbu}]
set root_y [expr {$sum_y / $registers / $dbu}]

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

puts [format "Clock trunk: %d registers, root at (%.1f, %.1f), pin at (%.1f, %.1f)" \
    $registers $root_x $root_y $pin_x $pin_y]

# ============================================================================
# Trunk buffers
# ============================================================================
# The tree builder puts a root buffer of its own at the pin, which drives
# the first leg. The way to the root is split into legs of at most
# CLOCK_TRUNK_LEG um, measured along the two routing directions, and a
# trunk buffer ends each leg; the last stands at the root.
set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
set legs   [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_LEG))))}]

set root_net [odb::dbNet_create $block core_clk_root]
foreach iterm [$core_net getITerms] {
    $iterm connect $root_net
}

set trunk_insts {}
set ndr_nets    {}
set driver_net  $core_net
for {set leg 1} {$leg <= $legs} {incr leg} {
    set x [expr {$pin_x + ($root_x - $pin_x) * $leg / $legs}]
    set y [expr {$pin_y + ($root_y - $pin_y) * $leg / $legs}]
    set name core_clk_trunk_$leg
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    if {$leg == $legs} {
        [$buffer findITerm Y] connect $root_net
    } else {
        set driver_net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $driver_net
        lappend ndr_nets $driver_net
    }
    $driver_net setSigType CLOCK
    lappend trunk_insts $name
}
$root_net setSigType CLOCK
global_connect
puts [format "Clock trunk: %d buffers over %.1f um" [llength $trunk_insts] $length]

# Trunk legs run on M6 and M7 at twice the spacing. Their width stays the
# least, since these layers take only the widths of their width table (32,
# 160, 288 nm and up) and a via must be as wide as the metal it lands on;
# the router drops a wider rule there altogether. The leg from the pin is
# made by the builder and gets its rule after the tree.
create_ndr -name $::env(CLOCK_TRUNK_NDR) -spacing "$::env(CLOCK_TRUNK_LAYERS) *2"
set ::trunk_nets [lmap net $ndr_nets { $net getName }]
foreach net $::trunk_nets {
    assign_ndr -ndr $::env(CLOCK_TRUNK_NDR) -net $net
}
source_env_var_if_exists TRUNK_LAYERS_TCL
detailed_placement
foreach name $trunk_insts {
    [$block findInst $name] setPlacementStatus LOCKED
}
set_dont_touch [concat $trunk_insts $::trunk_nets]

# ============================================================================
# Tree builder settings
# ============================================================================
# The builder starts at each clock port, keeps the trunk as it stands and
# balances everything below its root, the branches behind clock gates
# included. Nets listed with -clk_nets would each get a tree of their own,
# balanced against nothing else. CTS_TOOL_ARGS holds the tool's own options,
# among them the bound on skew.
set_wire_rc -clock -layers $::env(CLOCK_WIRE_LAYERS)

set ::env(CTS_ARGS) [concat \
    [list -root_buf $::env(CLOCK_TRUNK_CELL) -buf_list $::env(CTS_BUF_LIST)] \
    [env_var_or_empty CTS_TOOL_ARGS]]
