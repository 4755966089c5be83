# ============================================================================
# func.sdc : functional mode constraints, ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period  1000.0 [get_ports core_clk]
create_clock -name orxa_clk -period  2034.5 [get_ports orxa_clk]
create_clock -name orxb_clk -period  2034.5 [get_ports orxb_clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

# Setup uncertainty is 3% of each period
set_clock_uncertainty -setup  30.0 [get_clocks core_clk]
set_clock_uncertainty -setup  61.0 [get_clocks {orxa_clk orxb_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold    8.0 [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros come with a typical view only, so they carry twice the
# derate of the standard cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ============================================================================
# Mode
# ============================================================================
# Functional mode: scan_en low selects the D input of every scan flop and
# leaves each clock gate to its functional enable
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drive and load
# ============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# ============================================================================
# Lane A and lane B
# ============================================================================
# Sampled at the pins: data is stable 450 ps either side of each rising edge
set lane_a_inputs [get_ports {orxa_i[*] orxa_q[*] orxa_valid}]
set lane_b_inputs [get_ports {orxb_i[*] orxb_q[*] orxb_valid}]

set_input_delay -clock orxa_clk -min  450.0 $lane_a_inputs
set_input_delay -clock orxa_clk -max 1585.0 $lane_a_inputs
set_input_delay -clock orxb_clk -min  450.0 $lane_b_inputs
set_input_delay -clock orxb_clk -max 1585.0 $lane_b_inputs

# ============================================================================
# Reference samples and coefficients (core_clk)
# ============================================================================
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -min   0.0 [get_ports ref_*]
set_input_delay  {*}$core_outside -max 450.0 [get_ports ref_*]
set_output_delay {*}$core_outside -min   0.0 [get_ports coef_*]
set_output_delay {*}$core_outside -max 400.0 [get_ports coef_*]

# ============================================================================
# Register ring (ring_clk)
# ============================================================================
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -min    0.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -max 5000.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -min    0.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 5000.0 [get_ports ring_out_*]

# ============================================================================
# Scan ports
# ============================================================================
# Each chain's ports are timed on the chain's clock at half its period
set orxa_outside [at_mean_arrival orxa_clk]
set orxb_outside [at_mean_arrival orxb_clk]

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$core_outside -min    0.0 $core_scan_in
set_input_delay  {*}$core_outside -max  500.0 $core_scan_in
set_output_delay {*}$core_outside -min    0.0 $core_scan_out
set_output_delay {*}$core_outside -max  500.0 $core_scan_out
set_input_delay  {*}$orxa_outside -min    0.0 [get_ports {scan_in[9]}]
set_input_delay  {*}$orxa_outside -max 1017.0 [get_ports {scan_in[9]}]
set_output_delay {*}$orxa_outside -min    0.0 [get_ports {scan_out[9]}]
set_output_delay {*}$orxa_outside -max 1017.0 [get_ports {scan_out[9]}]
set_input_delay  {*}$orxb_outside -min    0.0 [get_ports {scan_in[10]}]
set_input_delay  {*}$orxb_outside -max 1017.0 [get_ports {scan_in[10]}]
set_output_delay {*}$orxb_outside -min    0.0 [get_ports {scan_out[10]}]
set_output_delay {*}$orxb_outside -max 1017.0 [get_ports {scan_out[10]}]
set_input_delay  {*}$ring_outside -min    0.0 [get_ports {scan_in[11]}]
set_input_delay  {*}$ring_outside -max 5000.0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring_outside -min    0.0 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_outside -max 5000.0 [get_ports {scan_out[11]}]

# The tester drives scan_in only in shift mode, at 100 MHz, so its setup
# check in this mode is dropped while its hold check stays
set_false_path -setup -from [get_ports scan_in*]
# The tester observes scan_out only in shift mode, at 100 MHz, so its setup
# check in this mode is dropped while its hold check stays
set_false_path -setup -to [get_ports scan_out*]

# ============================================================================
# Asynchronous resets
# ============================================================================
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock orxa_clk 0.0 [get_ports orxa_rst_n]
set_input_delay -clock orxb_clk 0.0 [get_ports orxb_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

# Each reset pin is asynchronous and feeds only the first stage of two-flop
# synchronizers, so its path is bounded instead of timed against a clock
# edge. Every pin feeds its own domain's reset synchronizer, and from
# release 1.1 on each lane reset pin also feeds the ring_clk synchronizer
# of its lane reset bit
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {core_rst_n orxa_rst_n orxb_rst_n ring_rst_n}]
# Hold at an asynchronous pin is covered by the synchronizer, not by timing
set_false_path -hold -from [get_ports {core_rst_n orxa_rst_n orxb_rst_n ring_rst_n}]

# ============================================================================
# Clock domain crossings
# ============================================================================
# Lane A to core: Gray write pointer, lane reset and overflow toggle through
# two-flop synchronizers, and FIFO words that are read only after their
# pointer has been synchronized
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks orxa_clk] -to [get_clocks core_clk]
# Lane A to core: hold is covered by the synchronizers and the FIFO protocol
set_false_path -hold -from [get_clocks orxa_clk] -to [get_clocks core_clk]

# Core to lane A: Gray read pointer, read-side reset and overflow acknowledge
# through two-flop synchronizers
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks orxa_clk]
# Core to lane A: hold is covered by the synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks orxa_clk]

# Lane B to core: as lane A
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks orxb_clk] -to [get_clocks core_clk]
# Lane B to core: hold is covered by the synchronizers and the FIFO protocol
set_false_path -hold -from [get_clocks orxb_clk] -to [get_clocks core_clk]

# Core to lane B: as lane A
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks orxb_clk]
# Core to lane B: hold is covered by the synchronizers
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks orxb_clk]

# Ring to core: start toggle and ring reset through two-flop synchronizers,
# and setup values that are held stable until the core has taken the toggle
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Ring to core: hold is covered by the synchronizers and the held setup values
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: done toggle and core reset through two-flop synchronizers, and
# run flags that are held stable until the ring side has taken the toggle
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Core to ring: hold is covered by the synchronizers and the held run flags
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
