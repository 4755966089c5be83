# ============================================================================
# flat_netlist.tcl : synthesized netlist linked flat
# ============================================================================
# Instance names take the hierarchy's path, as in the layout's database

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lib $::env(LIBS) { read_liberty $lib }

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
write_verilog $::env(FLAT_NETLIST)
