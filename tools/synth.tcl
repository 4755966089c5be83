# ============================================================================
# synth.tcl : gatesyn synthesis of similaun_dpd
# ============================================================================
# Run by tools/flow.mk as: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set rtl     [lrange $argv 2 end]
set top     $::env(DESIGN_NAME)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

file mkdir $out_dir
set_thread_count $::env(NUM_CORES)

# ============================================================================
# Libraries
# ============================================================================
# Slow corner. LVT comes first, so the time unit is ps; the fakeram views
# (in ns) go last.
set libs {}
foreach vt {LVT RVT SLVT} {
    lappend libs {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]]
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib

# Flops are kept to DFFHQN and DFFLQN, which have SDFH and SDFL twins for the
# scan swap after the floorplan. Scan flops and clock gates come only from
# the layout and the RTL.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL* ASYNC_* *DFFHQNV* *DFFHQNH*
}
read_liberty -dont_use $dont_use {*}$libs

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef

# ============================================================================
# Design rules
# ============================================================================
# Registers keep their names and polarity, so that sign-off's RTL check and
# the equivalence check can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Units stay as modules so that cells can be counted by unit; logic is
# still optimized across their borders
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl

flow_source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated, and an always-enabled one would be dropped
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# ============================================================================
# Synthesis
# ============================================================================
# A change of one unit is built with an earlier run's operator choices
# (SYNTH_LIKE), so that the units it leaves alone are built as they were
# there and equivalence compares like multipliers
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -stages $out_dir/stages -like $::env(SYNTH_LIKE)/choices.rpt
} else {
    synthesize -stages $out_dir/stages
}

report_results                  > $out_dir/results.rpt
report_choices                  > $out_dir/choices.rpt
report_estimate                 > $out_dir/estimate.rpt
report_cell_usage               > $out_dir/cell_usage.rpt
report_cell_usage -flat         > $out_dir/cell_usage_flat.rpt
report_checks -path_count 20    > $out_dir/checks.rpt

write_netlist $out_dir/$top.v
