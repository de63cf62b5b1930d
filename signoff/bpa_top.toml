# ----------------------------------------------------------------------
# bpa_top.toml
# Top-level sign-off configuration, revision A0
# ----------------------------------------------------------------------

include = "signoff/bpa_top.limits.toml"
design  = "design.json"

[files]
synth = "build/bpa_top/synth.v"
def   = "build/bpa_top/6_final.def"
gds   = "build/bpa_top/6_final.gds"

# Tester ports, a fifth of the test clock's period
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 20]
output_pct = [0, 20]

# Every port in the test modes, driven and sampled by the tester
[[timing.port]]
name       = "*"
modes      = ["shift", "capture"]
input_pct  = [0, 20]
output_pct = [0, 20]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bpa_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bpa_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bpa_top/capture.sdc"]

# Hardened slice
[[macro]]
name = "bpa_slice"
lef  = "build/bpa_slice/bpa_slice.lef"
gds  = "build/bpa_slice/6_final.gds"
lib  = { slow = "build/bpa_slice/bpa_slice_slow.lib", typical = "build/bpa_slice/bpa_slice_typical.lib", fast = "build/bpa_slice/bpa_slice_fast.lib" }

# Kit SRAMs with the project's models
[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own scan flops are swapped after the floorplan and stitched after the first global placement"
