# ----------------------------------------------------------------------
# bpa_slice.toml
# Slice sign-off configuration, revision A0
# ----------------------------------------------------------------------

include = "signoff/bpa_slice.limits.toml"
design  = "designs/bpa_slice.json"

[files]
synth = "build/bpa_slice/synth.v"
def   = "build/bpa_slice/6_final.def"
gds   = "build/bpa_slice/6_final.gds"

# Slice port budgets, derived from the top's registers on every slice port
# (constraints/bpa_slice/interface.sdc); rst_n comes from a top register at
# the slice's pin corner
[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.250]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bpa_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpa_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bpa_slice/capture.sdc"]

# Kit SRAMs with the project's models
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"
