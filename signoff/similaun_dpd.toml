# ============================================================================
# similaun_dpd.toml : sign-off configuration of the block
# ============================================================================
include = "signoff/similaun_dpd.limits.toml"
design  = "design.json"

# The layout's results folder; -D layout=... judges another build of it
[vars]
layout = "build/flow/results/asap7/similaun_dpd/base"

[files]
synth = "$layout/1_2_yosys.v"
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
    ["M8", 10.000, 23.680],
    ["M8", 50.000, 23.680],
    ["M8", 90.000, 23.680],
    ["M8", 130.000, 23.680],
    ["M8", 170.000, 23.680],
    ["M8", 210.000, 23.680],
    ["M8", 10.000, 39.680],
    ["M8", 50.000, 39.680],
    ["M8", 90.000, 39.680],
    ["M8", 130.000, 39.680],
    ["M8", 170.000, 39.680],
    ["M8", 210.000, 39.680],
    ["M8", 10.000, 55.680],
    ["M8", 50.000, 55.680],
    ["M8", 90.000, 55.680],
    ["M8", 130.000, 55.680],
    ["M8", 170.000, 55.680],
    ["M8", 210.000, 55.680],
    ["M8", 10.000, 71.680],
    ["M8", 50.000, 71.680],
    ["M8", 90.000, 71.680],
    ["M8", 130.000, 71.680],
    ["M8", 170.000, 71.680],
    ["M8", 210.000, 71.680],
    ["M8", 10.000, 87.680],
    ["M8", 50.000, 87.680],
    ["M8", 90.000, 87.680],
    ["M8", 130.000, 87.680],
    ["M8", 170.000, 87.680],
    ["M8", 210.000, 87.680],
    ["M8", 10.000, 103.680],
    ["M8", 50.000, 103.680],
    ["M8", 90.000, 103.680],
    ["M8", 130.000, 103.680],
    ["M8", 170.000, 103.680],
    ["M8", 210.000, 103.680],
    ["M8", 10.000, 119.680],
    ["M8", 50.000, 119.680],
    ["M8", 90.000, 119.680],
    ["M8", 130.000, 119.680],
    ["M8", 170.000, 119.680],
    ["M8", 210.000, 119.680],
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
    ["M8", 30.000, 21.080],
    ["M8", 70.000, 21.080],
    ["M8", 110.000, 21.080],
    ["M8", 150.000, 21.080],
    ["M8", 190.000, 21.080],
    ["M8", 30.000, 37.080],
    ["M8", 70.000, 37.080],
    ["M8", 110.000, 37.080],
    ["M8", 150.000, 37.080],
    ["M8", 190.000, 37.080],
    ["M8", 30.000, 53.080],
    ["M8", 70.000, 53.080],
    ["M8", 110.000, 53.080],
    ["M8", 150.000, 53.080],
    ["M8", 190.000, 53.080],
    ["M8", 30.000, 69.080],
    ["M8", 70.000, 69.080],
    ["M8", 110.000, 69.080],
    ["M8", 150.000, 69.080],
    ["M8", 190.000, 69.080],
    ["M8", 30.000, 85.080],
    ["M8", 70.000, 85.080],
    ["M8", 110.000, 85.080],
    ["M8", 150.000, 85.080],
    ["M8", 190.000, 85.080],
    ["M8", 30.000, 101.080],
    ["M8", 70.000, 101.080],
    ["M8", 110.000, 101.080],
    ["M8", 150.000, 101.080],
    ["M8", 190.000, 101.080],
    ["M8", 30.000, 117.080],
    ["M8", 70.000, 117.080],
    ["M8", 110.000, 117.080],
    ["M8", 150.000, 117.080],
    ["M8", 190.000, 117.080],
    ["M8", 30.000, 133.080],
    ["M8", 70.000, 133.080],
    ["M8", 110.000, 133.080],
    ["M8", 150.000, 133.080],
    ["M8", 190.000, 133.080],
]

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Scan is stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after the floorplan"
