# ============================================================================
# similaun_dpd_1100.toml : sign-off configuration of the 1.1 GHz grade
# ============================================================================
include = "signoff/similaun_dpd_1100.limits.toml"
design  = "$grade/design.json"

# The release 1.1 sources with the run flags' mend, the grade's layout and
# the release 1.1 layout whose outline and pins it keeps; -D judges other
# builds of them
[vars]
grade   = "build/grade_1100"
layout  = "build/flow/results/asap7/similaun_dpd/grade_1100"
release = "build/flow/results/asap7/similaun_dpd/eco"

# The release 1.1 RTL synthesized at 909 ps is the reference of equiv
[files]
synth = "$grade/synth/similaun_dpd.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# Macro models with the views' pins and plain writes
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Static drop at the workload's power, fed as the chip feeds the block
[power]
# Feed points written by flow/power_sources.py from the final DEF:
# chip M9 straps every 40 um per rail, VDD from x = 10 um,
# VSS 20 um later, each fed where it crosses an M8 pin
sources.VDD = [
    ["M8", 10.000, 7.680],
    ["M8", 50.000, 7.680],
    ["M8", 90.000, 7.680],
    ["M8", 130.000, 7.680],
    ["M8", 170.000, 7.680],
    ["M8", 210.000, 7.680],
    ["M8", 10.000, 15.680],
    ["M8", 50.000, 15.680],
    ["M8", 90.000, 15.680],
    ["M8", 130.000, 15.680],
    ["M8", 170.000, 15.680],
    ["M8", 210.000, 15.680],
    ["M8", 10.000, 23.680],
    ["M8", 50.000, 23.680],
    ["M8", 90.000, 23.680],
    ["M8", 130.000, 23.680],
    ["M8", 170.000, 23.680],
    ["M8", 210.000, 23.680],
    ["M8", 10.000, 31.680],
    ["M8", 50.000, 31.680],
    ["M8", 90.000, 31.680],
    ["M8", 130.000, 31.680],
    ["M8", 170.000, 31.680],
    ["M8", 210.000, 31.680],
    ["M8", 10.000, 39.680],
    ["M8", 50.000, 39.680],
    ["M8", 90.000, 39.680],
    ["M8", 130.000, 39.680],
    ["M8", 170.000, 39.680],
    ["M8", 210.000, 39.680],
    ["M8", 10.000, 47.680],
    ["M8", 50.000, 47.680],
    ["M8", 90.000, 47.680],
    ["M8", 130.000, 47.680],
    ["M8", 170.000, 47.680],
    ["M8", 210.000, 47.680],
    ["M8", 10.000, 55.680],
    ["M8", 50.000, 55.680],
    ["M8", 90.000, 55.680],
    ["M8", 130.000, 55.680],
    ["M8", 170.000, 55.680],
    ["M8", 210.000, 55.680],
    ["M8", 10.000, 63.680],
    ["M8", 50.000, 63.680],
    ["M8", 90.000, 63.680],
    ["M8", 130.000, 63.680],
    ["M8", 170.000, 63.680],
    ["M8", 210.000, 63.680],
    ["M8", 10.000, 71.680],
    ["M8", 50.000, 71.680],
    ["M8", 90.000, 71.680],
    ["M8", 130.000, 71.680],
    ["M8", 170.000, 71.680],
    ["M8", 210.000, 71.680],
    ["M8", 10.000, 79.680],
    ["M8", 50.000, 79.680],
    ["M8", 90.000, 79.680],
    ["M8", 130.000, 79.680],
    ["M8", 170.000, 79.680],
    ["M8", 210.000, 79.680],
    ["M8", 10.000, 87.680],
    ["M8", 50.000, 87.680],
    ["M8", 90.000, 87.680],
    ["M8", 130.000, 87.680],
    ["M8", 170.000, 87.680],
    ["M8", 210.000, 87.680],
    ["M8", 10.000, 95.680],
    ["M8", 50.000, 95.680],
    ["M8", 90.000, 95.680],
    ["M8", 130.000, 95.680],
    ["M8", 170.000, 95.680],
    ["M8", 210.000, 95.680],
    ["M8", 10.000, 103.680],
    ["M8", 50.000, 103.680],
    ["M8", 90.000, 103.680],
    ["M8", 130.000, 103.680],
    ["M8", 170.000, 103.680],
    ["M8", 210.000, 103.680],
    ["M8", 10.000, 111.680],
    ["M8", 50.000, 111.680],
    ["M8", 90.000, 111.680],
    ["M8", 130.000, 111.680],
    ["M8", 170.000, 111.680],
    ["M8", 210.000, 111.680],
    ["M8", 10.000, 119.680],
    ["M8", 50.000, 119.680],
    ["M8", 90.000, 119.680],
    ["M8", 130.000, 119.680],
    ["M8", 170.000, 119.680],
    ["M8", 210.000, 119.680],
    ["M8", 10.000, 127.680],
    ["M8", 50.000, 127.680],
    ["M8", 90.000, 127.680],
    ["M8", 130.000, 127.680],
    ["M8", 170.000, 127.680],
    ["M8", 210.000, 127.680],
    ["M8", 10.000, 135.680],
    ["M8", 50.000, 135.680],
    ["M8", 90.000, 135.680],
    ["M8", 130.000, 135.680],
    ["M8", 170.000, 135.680],
    ["M8", 210.000, 135.680],
]
sources.VSS = [
    ["M8", 30.000, 5.080],
    ["M8", 70.000, 5.080],
    ["M8", 110.000, 5.080],
    ["M8", 150.000, 5.080],
    ["M8", 190.000, 5.080],
    ["M8", 30.000, 13.080],
    ["M8", 70.000, 13.080],
    ["M8", 110.000, 13.080],
    ["M8", 150.000, 13.080],
    ["M8", 190.000, 13.080],
    ["M8", 30.000, 21.080],
    ["M8", 70.000, 21.080],
    ["M8", 110.000, 21.080],
    ["M8", 150.000, 21.080],
    ["M8", 190.000, 21.080],
    ["M8", 30.000, 29.080],
    ["M8", 70.000, 29.080],
    ["M8", 110.000, 29.080],
    ["M8", 150.000, 29.080],
    ["M8", 190.000, 29.080],
    ["M8", 30.000, 37.080],
    ["M8", 70.000, 37.080],
    ["M8", 110.000, 37.080],
    ["M8", 150.000, 37.080],
    ["M8", 190.000, 37.080],
    ["M8", 30.000, 45.080],
    ["M8", 70.000, 45.080],
    ["M8", 110.000, 45.080],
    ["M8", 150.000, 45.080],
    ["M8", 190.000, 45.080],
    ["M8", 30.000, 53.080],
    ["M8", 70.000, 53.080],
    ["M8", 110.000, 53.080],
    ["M8", 150.000, 53.080],
    ["M8", 190.000, 53.080],
    ["M8", 30.000, 61.080],
    ["M8", 70.000, 61.080],
    ["M8", 110.000, 61.080],
    ["M8", 150.000, 61.080],
    ["M8", 190.000, 61.080],
    ["M8", 30.000, 69.080],
    ["M8", 70.000, 69.080],
    ["M8", 110.000, 69.080],
    ["M8", 150.000, 69.080],
    ["M8", 190.000, 69.080],
    ["M8", 30.000, 77.080],
    ["M8", 70.000, 77.080],
    ["M8", 110.000, 77.080],
    ["M8", 150.000, 77.080],
    ["M8", 190.000, 77.080],
    ["M8", 30.000, 85.080],
    ["M8", 70.000, 85.080],
    ["M8", 110.000, 85.080],
    ["M8", 150.000, 85.080],
    ["M8", 190.000, 85.080],
    ["M8", 30.000, 93.080],
    ["M8", 70.000, 93.080],
    ["M8", 110.000, 93.080],
    ["M8", 150.000, 93.080],
    ["M8", 190.000, 93.080],
    ["M8", 30.000, 101.080],
    ["M8", 70.000, 101.080],
    ["M8", 110.000, 101.080],
    ["M8", 150.000, 101.080],
    ["M8", 190.000, 101.080],
    ["M8", 30.000, 109.080],
    ["M8", 70.000, 109.080],
    ["M8", 110.000, 109.080],
    ["M8", 150.000, 109.080],
    ["M8", 190.000, 109.080],
    ["M8", 30.000, 117.080],
    ["M8", 70.000, 117.080],
    ["M8", 110.000, 117.080],
    ["M8", 150.000, 117.080],
    ["M8", 190.000, 117.080],
    ["M8", 30.000, 125.080],
    ["M8", 70.000, 125.080],
    ["M8", 110.000, 125.080],
    ["M8", 150.000, 125.080],
    ["M8", 190.000, 125.080],
    ["M8", 30.000, 133.080],
    ["M8", 70.000, 133.080],
    ["M8", 110.000, 133.080],
    ["M8", 150.000, 133.080],
    ["M8", 190.000, 133.080],
]

[[mode]]
name = "func"
sdc  = ["constraints/grade_1100/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/grade_1100/shift.sdc"]

# ============================================================================
# Clock domain crossings (specification, sections 2.2 and 7)
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_sync.stage1_q"]
reason = "asynchronous core reset pin into the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["orxa_rst_n"]
to     = ["u_lane_a.u_lane_rst_sync.stage1_q", "u_regs.u_lane_a_rst_to_ring.stage1_q"]
reason = "asynchronous lane A reset pin into the lane's two-flop reset synchronizer, and into the ring domain's two-flop synchronizer that gives LANE_A_RESET"

[[crossing]]
scheme = "reset"
from   = ["orxb_rst_n"]
to     = ["u_lane_b.u_lane_rst_sync.stage1_q", "u_regs.u_lane_b_rst_to_ring.stage1_q"]
reason = "asynchronous lane B reset pin into the lane's two-flop reset synchronizer, and into the ring domain's two-flop synchronizer that gives LANE_B_RESET"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_sync.stage1_q"]
reason = "asynchronous ring reset pin into the ring domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_regs_q", "u_lane_a.read_rst_q", "u_lane_a.u_lane_rst_sync.stage2_q", "u_lane_b.read_rst_q",
          "u_lane_b.u_lane_rst_sync.stage2_q", "u_ring_rst_sync.stage2_q"]
reason = "each crossing is reset by both of its domains: a domain's reset reaches the other side through a two-flop synchronizer there"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane_a.write_gray_q", "u_lane_a.read_gray_q", "u_lane_b.write_gray_q", "u_lane_b.read_gray_q",
          "u_lane_a.overflow_toggle_q", "u_lane_a.u_overflow_to_core.stage2_q",
          "u_lane_b.overflow_toggle_q", "u_lane_b.u_overflow_to_core.stage2_q",
          "u_regs.start_toggle_q", "u_regs.done_toggle_q"]
reason = "Gray-coded FIFO pointers, the overflow toggle and its acknowledge, and the start and done toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_a.fifo_mem"]
to     = ["u_lane_a.obs_data_q"]
reason = "FIFO words are read only at an address that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from   = ["u_lane_b.fifo_mem"]
to     = ["u_lane_b.obs_data_q"]
reason = "FIFO words are read only at an address that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.delay_a_q", "u_regs.delay_b_q", "u_regs.rows_q"]
to     = ["u_regs.cfg_delay_a_q", "u_regs.cfg_delay_b_q", "u_regs.cfg_rows_q"]
reason = "setup registers are taken into the core on the synchronized start toggle, and writes to them are refused while the run is busy"

[[crossing]]
scheme = "qualified"
from   = ["u_status.lane_reset_q", "u_status.overflow_a_q", "u_status.overflow_b_q", "u_status.saturated_q",
          "u_status.silent_a_q", "u_status.silent_b_q"]
to     = ["u_regs.flags_q"]
reason = "run flags are held, also through a core reset, until the ring side takes them on the synchronized done toggle, and only a start or a ring reset clears them"

# Scan is stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# ============================================================================
# Drop-in outline
# ============================================================================
# A new layout of the release 1.1 RTL in the outline of release 1.1: the die,
# the core and every pin shape stay, so that the chip takes either abstract
[frozen]
start  = "$release/6_final.def"
keep   = ["outline", "pins"]
reason = "the 1.1 GHz grade replaces release 1.1 in the chip without a floorplan change"
