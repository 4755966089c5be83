# Similaun-DPD release 1.6, compact outline: limits from the specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_128x64 = 1.5
workload = "test=workload"      # the released testbench's workload run, whole run

[timing]
max_delay_ns = 1.0              # crossings: one core period

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "orxa_clk"
modes = ["func"]
period_ns = 2.0345              # 491.52 MHz
uncertainty_ns = [0.008, 0.061]

[[timing.clock]]
name = "orxb_clk"
modes = ["func"]
period_ns = 2.0345              # 491.52 MHz
uncertainty_ns = [0.008, 0.061]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Clocks, scan shift at 100 MHz in every domain
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Ports, functional mode
[[timing.port]]
name = ["orxa_*", "orxb_*"]     # data stable 450 ps either side of the lane clock edge
modes = ["func"]
input_ns = [0.450, 1.585]
against = "pin"

[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["coef_*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["ring_*"]               # 50% of the ring period
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Ports, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drive and load, every port and mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_row_pair_cycles"   # FIGURE row_pair_cycles, workload run
max = 640

# Compact outline: at most 80% of release 1.5's 31,569.8 um2
[[goal]]
figure = "die_area_um2"
max = 25255

# Workload power at TT: 40% below release 1.1's 83.89 mW
[[goal]]
figure = "power_mw"
max = 50.0

# Logic power: the bound of releases 1.3 to 1.5, kept in the compact outline
[[goal]]
figure = "logic_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 15.0
