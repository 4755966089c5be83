# ============================================================================
# flow.sdc : 1.1 GHz grade, layout, functional with scan_en free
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
set_input_delay {*}$core_outside -min 454.5 [get_ports scan_en]
set_input_delay {*}$core_outside -max 454.5 [get_ports scan_en]
# scan_en settles long before any capture edge
set_false_path -setup -from [get_ports scan_en]

# Shift mode drives the lane pins from the tester at 0 ps past the mean
# lane clock arrival, where functional mode gives them 450 ps past the edge
# at the pin. The layout takes the earlier of the two, so that the lane pin
# registers get their shift hold repair too.
set_input_delay {*}[at_mean_arrival orxa_clk] -min 0.0 [get_ports {orxa_i[*] orxa_q[*] orxa_valid}]
set_input_delay {*}[at_mean_arrival orxb_clk] -min 0.0 [get_ports {orxb_i[*] orxb_q[*] orxb_valid}]
