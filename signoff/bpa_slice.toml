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

# Supply feed points: only where the top's M7 straps (10.8 um pitch, VSS
# centred at 2.0 um and VDD at 3.088 um from the top's origin,
# flow/top/2_pdn.tcl) land on the slice's M6 supply pins (VSS at 0.513 um
# and VDD at 0.897 um, every 5.4 um). The points are those of u_slice2,
# mirrored (FN) at x = 342.144 um in the top: local x = 342.144 + w - X
# with w = 160.056 um. Of the four copies it leaves the widest strip
# without a strap, 6.5 um at its east edge (u_slice0 and u_slice3 leave
# 5.8 um, u_slice1 4.8 um). The points move with the outline and the
# channel, and are written again when either changes.
[power]
sources.VDD = [
    ["M6", 2.312, 0.897], ["M6", 13.112, 0.897], ["M6", 23.912, 0.897], ["M6", 34.712, 0.897], ["M6", 45.512, 0.897], ["M6", 56.312, 0.897], ["M6", 67.112, 0.897], ["M6", 77.912, 0.897], ["M6", 88.712, 0.897], ["M6", 99.512, 0.897], ["M6", 110.312, 0.897], ["M6", 121.112, 0.897], ["M6", 131.912, 0.897], ["M6", 142.712, 0.897], ["M6", 153.512, 0.897],
    ["M6", 2.312, 6.297], ["M6", 13.112, 6.297], ["M6", 23.912, 6.297], ["M6", 34.712, 6.297], ["M6", 45.512, 6.297], ["M6", 56.312, 6.297], ["M6", 67.112, 6.297], ["M6", 77.912, 6.297], ["M6", 88.712, 6.297], ["M6", 99.512, 6.297], ["M6", 110.312, 6.297], ["M6", 121.112, 6.297], ["M6", 131.912, 6.297], ["M6", 142.712, 6.297], ["M6", 153.512, 6.297],
    ["M6", 2.312, 11.697], ["M6", 13.112, 11.697], ["M6", 23.912, 11.697], ["M6", 34.712, 11.697], ["M6", 45.512, 11.697], ["M6", 56.312, 11.697], ["M6", 67.112, 11.697], ["M6", 77.912, 11.697], ["M6", 88.712, 11.697], ["M6", 99.512, 11.697], ["M6", 110.312, 11.697], ["M6", 121.112, 11.697], ["M6", 131.912, 11.697], ["M6", 142.712, 11.697], ["M6", 153.512, 11.697],
    ["M6", 2.312, 17.097], ["M6", 13.112, 17.097], ["M6", 23.912, 17.097], ["M6", 34.712, 17.097], ["M6", 45.512, 17.097], ["M6", 56.312, 17.097], ["M6", 67.112, 17.097], ["M6", 77.912, 17.097], ["M6", 88.712, 17.097], ["M6", 99.512, 17.097], ["M6", 110.312, 17.097], ["M6", 121.112, 17.097], ["M6", 131.912, 17.097], ["M6", 142.712, 17.097], ["M6", 153.512, 17.097],
    ["M6", 2.312, 22.497], ["M6", 13.112, 22.497], ["M6", 23.912, 22.497], ["M6", 34.712, 22.497], ["M6", 45.512, 22.497], ["M6", 56.312, 22.497], ["M6", 67.112, 22.497], ["M6", 77.912, 22.497], ["M6", 88.712, 22.497], ["M6", 99.512, 22.497], ["M6", 110.312, 22.497], ["M6", 121.112, 22.497], ["M6", 131.912, 22.497], ["M6", 142.712, 22.497], ["M6", 153.512, 22.497],
    ["M6", 2.312, 27.897], ["M6", 13.112, 27.897], ["M6", 23.912, 27.897], ["M6", 34.712, 27.897], ["M6", 45.512, 27.897], ["M6", 56.312, 27.897], ["M6", 67.112, 27.897], ["M6", 77.912, 27.897], ["M6", 88.712, 27.897], ["M6", 99.512, 27.897], ["M6", 110.312, 27.897], ["M6", 121.112, 27.897], ["M6", 131.912, 27.897], ["M6", 142.712, 27.897], ["M6", 153.512, 27.897],
    ["M6", 2.312, 33.297], ["M6", 13.112, 33.297], ["M6", 23.912, 33.297], ["M6", 34.712, 33.297], ["M6", 45.512, 33.297], ["M6", 56.312, 33.297], ["M6", 67.112, 33.297], ["M6", 77.912, 33.297], ["M6", 88.712, 33.297], ["M6", 99.512, 33.297], ["M6", 110.312, 33.297], ["M6", 121.112, 33.297], ["M6", 131.912, 33.297], ["M6", 142.712, 33.297], ["M6", 153.512, 33.297],
    ["M6", 2.312, 38.697], ["M6", 13.112, 38.697], ["M6", 23.912, 38.697], ["M6", 34.712, 38.697], ["M6", 45.512, 38.697], ["M6", 56.312, 38.697], ["M6", 67.112, 38.697], ["M6", 77.912, 38.697], ["M6", 88.712, 38.697], ["M6", 99.512, 38.697], ["M6", 110.312, 38.697], ["M6", 121.112, 38.697], ["M6", 131.912, 38.697], ["M6", 142.712, 38.697], ["M6", 153.512, 38.697],
    ["M6", 2.312, 44.097], ["M6", 13.112, 44.097], ["M6", 23.912, 44.097], ["M6", 34.712, 44.097], ["M6", 45.512, 44.097], ["M6", 56.312, 44.097], ["M6", 67.112, 44.097], ["M6", 77.912, 44.097], ["M6", 88.712, 44.097], ["M6", 99.512, 44.097], ["M6", 110.312, 44.097], ["M6", 121.112, 44.097], ["M6", 131.912, 44.097], ["M6", 142.712, 44.097], ["M6", 153.512, 44.097],
    ["M6", 2.312, 49.497], ["M6", 13.112, 49.497], ["M6", 23.912, 49.497], ["M6", 34.712, 49.497], ["M6", 45.512, 49.497], ["M6", 56.312, 49.497], ["M6", 67.112, 49.497], ["M6", 77.912, 49.497], ["M6", 88.712, 49.497], ["M6", 99.512, 49.497], ["M6", 110.312, 49.497], ["M6", 121.112, 49.497], ["M6", 131.912, 49.497], ["M6", 142.712, 49.497], ["M6", 153.512, 49.497],
    ["M6", 2.312, 54.897], ["M6", 13.112, 54.897], ["M6", 23.912, 54.897], ["M6", 34.712, 54.897], ["M6", 45.512, 54.897], ["M6", 56.312, 54.897], ["M6", 67.112, 54.897], ["M6", 77.912, 54.897], ["M6", 88.712, 54.897], ["M6", 99.512, 54.897], ["M6", 110.312, 54.897], ["M6", 121.112, 54.897], ["M6", 131.912, 54.897], ["M6", 142.712, 54.897], ["M6", 153.512, 54.897],
    ["M6", 2.312, 60.297], ["M6", 13.112, 60.297], ["M6", 23.912, 60.297], ["M6", 34.712, 60.297], ["M6", 45.512, 60.297], ["M6", 56.312, 60.297], ["M6", 67.112, 60.297], ["M6", 77.912, 60.297], ["M6", 88.712, 60.297], ["M6", 99.512, 60.297], ["M6", 110.312, 60.297], ["M6", 121.112, 60.297], ["M6", 131.912, 60.297], ["M6", 142.712, 60.297], ["M6", 153.512, 60.297],
    ["M6", 2.312, 65.697], ["M6", 13.112, 65.697], ["M6", 23.912, 65.697], ["M6", 34.712, 65.697], ["M6", 45.512, 65.697], ["M6", 56.312, 65.697], ["M6", 67.112, 65.697], ["M6", 77.912, 65.697], ["M6", 88.712, 65.697], ["M6", 99.512, 65.697], ["M6", 110.312, 65.697], ["M6", 121.112, 65.697], ["M6", 131.912, 65.697], ["M6", 142.712, 65.697], ["M6", 153.512, 65.697],
    ["M6", 2.312, 71.097], ["M6", 13.112, 71.097], ["M6", 23.912, 71.097], ["M6", 34.712, 71.097], ["M6", 45.512, 71.097], ["M6", 56.312, 71.097], ["M6", 67.112, 71.097], ["M6", 77.912, 71.097], ["M6", 88.712, 71.097], ["M6", 99.512, 71.097], ["M6", 110.312, 71.097], ["M6", 121.112, 71.097], ["M6", 131.912, 71.097], ["M6", 142.712, 71.097], ["M6", 153.512, 71.097],
    ["M6", 2.312, 76.497], ["M6", 13.112, 76.497], ["M6", 23.912, 76.497], ["M6", 34.712, 76.497], ["M6", 45.512, 76.497], ["M6", 56.312, 76.497], ["M6", 67.112, 76.497], ["M6", 77.912, 76.497], ["M6", 88.712, 76.497], ["M6", 99.512, 76.497], ["M6", 110.312, 76.497], ["M6", 121.112, 76.497], ["M6", 131.912, 76.497], ["M6", 142.712, 76.497], ["M6", 153.512, 76.497],
    ["M6", 2.312, 81.897], ["M6", 13.112, 81.897], ["M6", 23.912, 81.897], ["M6", 34.712, 81.897], ["M6", 45.512, 81.897], ["M6", 56.312, 81.897], ["M6", 67.112, 81.897], ["M6", 77.912, 81.897], ["M6", 88.712, 81.897], ["M6", 99.512, 81.897], ["M6", 110.312, 81.897], ["M6", 121.112, 81.897], ["M6", 131.912, 81.897], ["M6", 142.712, 81.897], ["M6", 153.512, 81.897],
    ["M6", 2.312, 87.297], ["M6", 13.112, 87.297], ["M6", 23.912, 87.297], ["M6", 34.712, 87.297], ["M6", 45.512, 87.297], ["M6", 56.312, 87.297], ["M6", 67.112, 87.297], ["M6", 77.912, 87.297], ["M6", 88.712, 87.297], ["M6", 99.512, 87.297], ["M6", 110.312, 87.297], ["M6", 121.112, 87.297], ["M6", 131.912, 87.297], ["M6", 142.712, 87.297], ["M6", 153.512, 87.297],
    ["M6", 2.312, 92.697], ["M6", 13.112, 92.697], ["M6", 23.912, 92.697], ["M6", 34.712, 92.697], ["M6", 45.512, 92.697], ["M6", 56.312, 92.697], ["M6", 67.112, 92.697], ["M6", 77.912, 92.697], ["M6", 88.712, 92.697], ["M6", 99.512, 92.697], ["M6", 110.312, 92.697], ["M6", 121.112, 92.697], ["M6", 131.912, 92.697], ["M6", 142.712, 92.697], ["M6", 153.512, 92.697],
    ["M6", 2.312, 98.097], ["M6", 13.112, 98.097], ["M6", 23.912, 98.097], ["M6", 34.712, 98.097], ["M6", 45.512, 98.097], ["M6", 56.312, 98.097], ["M6", 67.112, 98.097], ["M6", 77.912, 98.097], ["M6", 88.712, 98.097], ["M6", 99.512, 98.097], ["M6", 110.312, 98.097], ["M6", 121.112, 98.097], ["M6", 131.912, 98.097], ["M6", 142.712, 98.097], ["M6", 153.512, 98.097],
]
sources.VSS = [
    ["M6", 3.400, 0.513], ["M6", 14.200, 0.513], ["M6", 25.000, 0.513], ["M6", 35.800, 0.513], ["M6", 46.600, 0.513], ["M6", 57.400, 0.513], ["M6", 68.200, 0.513], ["M6", 79.000, 0.513], ["M6", 89.800, 0.513], ["M6", 100.600, 0.513], ["M6", 111.400, 0.513], ["M6", 122.200, 0.513], ["M6", 133.000, 0.513], ["M6", 143.800, 0.513], ["M6", 154.600, 0.513],
    ["M6", 3.400, 5.913], ["M6", 14.200, 5.913], ["M6", 25.000, 5.913], ["M6", 35.800, 5.913], ["M6", 46.600, 5.913], ["M6", 57.400, 5.913], ["M6", 68.200, 5.913], ["M6", 79.000, 5.913], ["M6", 89.800, 5.913], ["M6", 100.600, 5.913], ["M6", 111.400, 5.913], ["M6", 122.200, 5.913], ["M6", 133.000, 5.913], ["M6", 143.800, 5.913], ["M6", 154.600, 5.913],
    ["M6", 3.400, 11.313], ["M6", 14.200, 11.313], ["M6", 25.000, 11.313], ["M6", 35.800, 11.313], ["M6", 46.600, 11.313], ["M6", 57.400, 11.313], ["M6", 68.200, 11.313], ["M6", 79.000, 11.313], ["M6", 89.800, 11.313], ["M6", 100.600, 11.313], ["M6", 111.400, 11.313], ["M6", 122.200, 11.313], ["M6", 133.000, 11.313], ["M6", 143.800, 11.313], ["M6", 154.600, 11.313],
    ["M6", 3.400, 16.713], ["M6", 14.200, 16.713], ["M6", 25.000, 16.713], ["M6", 35.800, 16.713], ["M6", 46.600, 16.713], ["M6", 57.400, 16.713], ["M6", 68.200, 16.713], ["M6", 79.000, 16.713], ["M6", 89.800, 16.713], ["M6", 100.600, 16.713], ["M6", 111.400, 16.713], ["M6", 122.200, 16.713], ["M6", 133.000, 16.713], ["M6", 143.800, 16.713], ["M6", 154.600, 16.713],
    ["M6", 3.400, 22.113], ["M6", 14.200, 22.113], ["M6", 25.000, 22.113], ["M6", 35.800, 22.113], ["M6", 46.600, 22.113], ["M6", 57.400, 22.113], ["M6", 68.200, 22.113], ["M6", 79.000, 22.113], ["M6", 89.800, 22.113], ["M6", 100.600, 22.113], ["M6", 111.400, 22.113], ["M6", 122.200, 22.113], ["M6", 133.000, 22.113], ["M6", 143.800, 22.113], ["M6", 154.600, 22.113],
    ["M6", 3.400, 27.513], ["M6", 14.200, 27.513], ["M6", 25.000, 27.513], ["M6", 35.800, 27.513], ["M6", 46.600, 27.513], ["M6", 57.400, 27.513], ["M6", 68.200, 27.513], ["M6", 79.000, 27.513], ["M6", 89.800, 27.513], ["M6", 100.600, 27.513], ["M6", 111.400, 27.513], ["M6", 122.200, 27.513], ["M6", 133.000, 27.513], ["M6", 143.800, 27.513], ["M6", 154.600, 27.513],
    ["M6", 3.400, 32.913], ["M6", 14.200, 32.913], ["M6", 25.000, 32.913], ["M6", 35.800, 32.913], ["M6", 46.600, 32.913], ["M6", 57.400, 32.913], ["M6", 68.200, 32.913], ["M6", 79.000, 32.913], ["M6", 89.800, 32.913], ["M6", 100.600, 32.913], ["M6", 111.400, 32.913], ["M6", 122.200, 32.913], ["M6", 133.000, 32.913], ["M6", 143.800, 32.913], ["M6", 154.600, 32.913],
    ["M6", 3.400, 38.313], ["M6", 14.200, 38.313], ["M6", 25.000, 38.313], ["M6", 35.800, 38.313], ["M6", 46.600, 38.313], ["M6", 57.400, 38.313], ["M6", 68.200, 38.313], ["M6", 79.000, 38.313], ["M6", 89.800, 38.313], ["M6", 100.600, 38.313], ["M6", 111.400, 38.313], ["M6", 122.200, 38.313], ["M6", 133.000, 38.313], ["M6", 143.800, 38.313], ["M6", 154.600, 38.313],
    ["M6", 3.400, 43.713], ["M6", 14.200, 43.713], ["M6", 25.000, 43.713], ["M6", 35.800, 43.713], ["M6", 46.600, 43.713], ["M6", 57.400, 43.713], ["M6", 68.200, 43.713], ["M6", 79.000, 43.713], ["M6", 89.800, 43.713], ["M6", 100.600, 43.713], ["M6", 111.400, 43.713], ["M6", 122.200, 43.713], ["M6", 133.000, 43.713], ["M6", 143.800, 43.713], ["M6", 154.600, 43.713],
    ["M6", 3.400, 49.113], ["M6", 14.200, 49.113], ["M6", 25.000, 49.113], ["M6", 35.800, 49.113], ["M6", 46.600, 49.113], ["M6", 57.400, 49.113], ["M6", 68.200, 49.113], ["M6", 79.000, 49.113], ["M6", 89.800, 49.113], ["M6", 100.600, 49.113], ["M6", 111.400, 49.113], ["M6", 122.200, 49.113], ["M6", 133.000, 49.113], ["M6", 143.800, 49.113], ["M6", 154.600, 49.113],
    ["M6", 3.400, 54.513], ["M6", 14.200, 54.513], ["M6", 25.000, 54.513], ["M6", 35.800, 54.513], ["M6", 46.600, 54.513], ["M6", 57.400, 54.513], ["M6", 68.200, 54.513], ["M6", 79.000, 54.513], ["M6", 89.800, 54.513], ["M6", 100.600, 54.513], ["M6", 111.400, 54.513], ["M6", 122.200, 54.513], ["M6", 133.000, 54.513], ["M6", 143.800, 54.513], ["M6", 154.600, 54.513],
    ["M6", 3.400, 59.913], ["M6", 14.200, 59.913], ["M6", 25.000, 59.913], ["M6", 35.800, 59.913], ["M6", 46.600, 59.913], ["M6", 57.400, 59.913], ["M6", 68.200, 59.913], ["M6", 79.000, 59.913], ["M6", 89.800, 59.913], ["M6", 100.600, 59.913], ["M6", 111.400, 59.913], ["M6", 122.200, 59.913], ["M6", 133.000, 59.913], ["M6", 143.800, 59.913], ["M6", 154.600, 59.913],
    ["M6", 3.400, 65.313], ["M6", 14.200, 65.313], ["M6", 25.000, 65.313], ["M6", 35.800, 65.313], ["M6", 46.600, 65.313], ["M6", 57.400, 65.313], ["M6", 68.200, 65.313], ["M6", 79.000, 65.313], ["M6", 89.800, 65.313], ["M6", 100.600, 65.313], ["M6", 111.400, 65.313], ["M6", 122.200, 65.313], ["M6", 133.000, 65.313], ["M6", 143.800, 65.313], ["M6", 154.600, 65.313],
    ["M6", 3.400, 70.713], ["M6", 14.200, 70.713], ["M6", 25.000, 70.713], ["M6", 35.800, 70.713], ["M6", 46.600, 70.713], ["M6", 57.400, 70.713], ["M6", 68.200, 70.713], ["M6", 79.000, 70.713], ["M6", 89.800, 70.713], ["M6", 100.600, 70.713], ["M6", 111.400, 70.713], ["M6", 122.200, 70.713], ["M6", 133.000, 70.713], ["M6", 143.800, 70.713], ["M6", 154.600, 70.713],
    ["M6", 3.400, 76.113], ["M6", 14.200, 76.113], ["M6", 25.000, 76.113], ["M6", 35.800, 76.113], ["M6", 46.600, 76.113], ["M6", 57.400, 76.113], ["M6", 68.200, 76.113], ["M6", 79.000, 76.113], ["M6", 89.800, 76.113], ["M6", 100.600, 76.113], ["M6", 111.400, 76.113], ["M6", 122.200, 76.113], ["M6", 133.000, 76.113], ["M6", 143.800, 76.113], ["M6", 154.600, 76.113],
    ["M6", 3.400, 81.513], ["M6", 14.200, 81.513], ["M6", 25.000, 81.513], ["M6", 35.800, 81.513], ["M6", 46.600, 81.513], ["M6", 57.400, 81.513], ["M6", 68.200, 81.513], ["M6", 79.000, 81.513], ["M6", 89.800, 81.513], ["M6", 100.600, 81.513], ["M6", 111.400, 81.513], ["M6", 122.200, 81.513], ["M6", 133.000, 81.513], ["M6", 143.800, 81.513], ["M6", 154.600, 81.513],
    ["M6", 3.400, 86.913], ["M6", 14.200, 86.913], ["M6", 25.000, 86.913], ["M6", 35.800, 86.913], ["M6", 46.600, 86.913], ["M6", 57.400, 86.913], ["M6", 68.200, 86.913], ["M6", 79.000, 86.913], ["M6", 89.800, 86.913], ["M6", 100.600, 86.913], ["M6", 111.400, 86.913], ["M6", 122.200, 86.913], ["M6", 133.000, 86.913], ["M6", 143.800, 86.913], ["M6", 154.600, 86.913],
    ["M6", 3.400, 92.313], ["M6", 14.200, 92.313], ["M6", 25.000, 92.313], ["M6", 35.800, 92.313], ["M6", 46.600, 92.313], ["M6", 57.400, 92.313], ["M6", 68.200, 92.313], ["M6", 79.000, 92.313], ["M6", 89.800, 92.313], ["M6", 100.600, 92.313], ["M6", 111.400, 92.313], ["M6", 122.200, 92.313], ["M6", 133.000, 92.313], ["M6", 143.800, 92.313], ["M6", 154.600, 92.313],
    ["M6", 3.400, 97.713], ["M6", 14.200, 97.713], ["M6", 25.000, 97.713], ["M6", 35.800, 97.713], ["M6", 46.600, 97.713], ["M6", 57.400, 97.713], ["M6", 68.200, 97.713], ["M6", 79.000, 97.713], ["M6", 89.800, 97.713], ["M6", 100.600, 97.713], ["M6", 111.400, 97.713], ["M6", 122.200, 97.713], ["M6", 133.000, 97.713], ["M6", 143.800, 97.713], ["M6", 154.600, 97.713],
]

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
