# ============================================================================
# flow.sdc : layout constraints, functional with scan_en free
# ============================================================================
source [file join [file dirname [info script]] func.sdc]

# scan_en is released for the layout, so that both the functional paths and
# the scan paths between neighbouring flops get their hold repair. With
# scan_en held at either value, a clock gate whose test enable is at 1 passes
# no edge in OpenSTA and the flops behind it would go untimed.
unset_case_analysis [get_ports scan_en]

# scan_en changes only while the clocks stand still, so its setup is never
# at stake. It is still timed from core_clk, half a period late, so that
# every SE pin keeps a hold check that it meets without repair.
set_input_delay {*}$core_outside -min 500.0 [get_ports scan_en]
set_input_delay {*}$core_outside -max 500.0 [get_ports scan_en]
# scan_en settles long before any capture edge
set_false_path -setup -from [get_ports scan_en]
