# ============================================================================
# similaun_dpd.toml : sign-off configuration of the block
# ============================================================================
include = "signoff/similaun_dpd.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/similaun_dpd/base/1_2_yosys.v"
def   = "build/flow/results/asap7/similaun_dpd/base/6_final.def"
gds   = "build/flow/results/asap7/similaun_dpd/base/6_final.gds"

# Macro models with the views' pins and plain writes
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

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
