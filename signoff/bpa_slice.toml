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

# Supply feed points, only where the top's M7 straps land on the slice's
# M6 supply pins. Written by scripts/feed_points.py --write from the power
# grids of both levels, and written again when the outline changes.
[power]
# Points of u_slice1 (FN at x = 176.256 um), which leaves the widest strip
# without an M7 strap at its edges, 9.344 um; the other copies leave
# 2.000, 6.632, 2.000 um.
sources.VDD = [
    ["M6", 3.176, 0.897], ["M6", 13.976, 0.897], ["M6", 24.776, 0.897], ["M6", 35.576, 0.897], ["M6", 46.376, 0.897], ["M6", 57.176, 0.897],
    ["M6", 67.976, 0.897], ["M6", 78.776, 0.897], ["M6", 89.576, 0.897], ["M6", 100.376, 0.897], ["M6", 111.176, 0.897], ["M6", 121.976, 0.897],
    ["M6", 132.776, 0.897], ["M6", 143.576, 0.897], ["M6", 154.376, 0.897], ["M6", 3.176, 6.297], ["M6", 13.976, 6.297], ["M6", 24.776, 6.297],
    ["M6", 35.576, 6.297], ["M6", 46.376, 6.297], ["M6", 57.176, 6.297], ["M6", 67.976, 6.297], ["M6", 78.776, 6.297], ["M6", 89.576, 6.297],
    ["M6", 100.376, 6.297], ["M6", 111.176, 6.297], ["M6", 121.976, 6.297], ["M6", 132.776, 6.297], ["M6", 143.576, 6.297], ["M6", 154.376, 6.297],
    ["M6", 3.176, 11.697], ["M6", 13.976, 11.697], ["M6", 24.776, 11.697], ["M6", 35.576, 11.697], ["M6", 46.376, 11.697], ["M6", 57.176, 11.697],
    ["M6", 67.976, 11.697], ["M6", 78.776, 11.697], ["M6", 89.576, 11.697], ["M6", 100.376, 11.697], ["M6", 111.176, 11.697], ["M6", 121.976, 11.697],
    ["M6", 132.776, 11.697], ["M6", 143.576, 11.697], ["M6", 154.376, 11.697], ["M6", 3.176, 17.097], ["M6", 13.976, 17.097], ["M6", 24.776, 17.097],
    ["M6", 35.576, 17.097], ["M6", 46.376, 17.097], ["M6", 57.176, 17.097], ["M6", 67.976, 17.097], ["M6", 78.776, 17.097], ["M6", 89.576, 17.097],
    ["M6", 100.376, 17.097], ["M6", 111.176, 17.097], ["M6", 121.976, 17.097], ["M6", 132.776, 17.097], ["M6", 143.576, 17.097], ["M6", 154.376, 17.097],
    ["M6", 3.176, 22.497], ["M6", 13.976, 22.497], ["M6", 24.776, 22.497], ["M6", 35.576, 22.497], ["M6", 46.376, 22.497], ["M6", 57.176, 22.497],
    ["M6", 67.976, 22.497], ["M6", 78.776, 22.497], ["M6", 89.576, 22.497], ["M6", 100.376, 22.497], ["M6", 111.176, 22.497], ["M6", 121.976, 22.497],
    ["M6", 132.776, 22.497], ["M6", 143.576, 22.497], ["M6", 154.376, 22.497], ["M6", 3.176, 27.897], ["M6", 13.976, 27.897], ["M6", 24.776, 27.897],
    ["M6", 35.576, 27.897], ["M6", 46.376, 27.897], ["M6", 57.176, 27.897], ["M6", 67.976, 27.897], ["M6", 78.776, 27.897], ["M6", 89.576, 27.897],
    ["M6", 100.376, 27.897], ["M6", 111.176, 27.897], ["M6", 121.976, 27.897], ["M6", 132.776, 27.897], ["M6", 143.576, 27.897], ["M6", 154.376, 27.897],
    ["M6", 3.176, 33.297], ["M6", 13.976, 33.297], ["M6", 24.776, 33.297], ["M6", 35.576, 33.297], ["M6", 46.376, 33.297], ["M6", 57.176, 33.297],
    ["M6", 67.976, 33.297], ["M6", 78.776, 33.297], ["M6", 89.576, 33.297], ["M6", 100.376, 33.297], ["M6", 111.176, 33.297], ["M6", 121.976, 33.297],
    ["M6", 132.776, 33.297], ["M6", 143.576, 33.297], ["M6", 154.376, 33.297], ["M6", 3.176, 38.697], ["M6", 13.976, 38.697], ["M6", 24.776, 38.697],
    ["M6", 35.576, 38.697], ["M6", 46.376, 38.697], ["M6", 57.176, 38.697], ["M6", 67.976, 38.697], ["M6", 78.776, 38.697], ["M6", 89.576, 38.697],
    ["M6", 100.376, 38.697], ["M6", 111.176, 38.697], ["M6", 121.976, 38.697], ["M6", 132.776, 38.697], ["M6", 143.576, 38.697], ["M6", 154.376, 38.697],
    ["M6", 3.176, 44.097], ["M6", 13.976, 44.097], ["M6", 24.776, 44.097], ["M6", 35.576, 44.097], ["M6", 46.376, 44.097], ["M6", 57.176, 44.097],
    ["M6", 67.976, 44.097], ["M6", 78.776, 44.097], ["M6", 89.576, 44.097], ["M6", 100.376, 44.097], ["M6", 111.176, 44.097], ["M6", 121.976, 44.097],
    ["M6", 132.776, 44.097], ["M6", 143.576, 44.097], ["M6", 154.376, 44.097], ["M6", 3.176, 49.497], ["M6", 13.976, 49.497], ["M6", 24.776, 49.497],
    ["M6", 35.576, 49.497], ["M6", 46.376, 49.497], ["M6", 57.176, 49.497], ["M6", 67.976, 49.497], ["M6", 78.776, 49.497], ["M6", 89.576, 49.497],
    ["M6", 100.376, 49.497], ["M6", 111.176, 49.497], ["M6", 121.976, 49.497], ["M6", 132.776, 49.497], ["M6", 143.576, 49.497], ["M6", 154.376, 49.497],
    ["M6", 3.176, 54.897], ["M6", 13.976, 54.897], ["M6", 24.776, 54.897], ["M6", 35.576, 54.897], ["M6", 46.376, 54.897], ["M6", 57.176, 54.897],
    ["M6", 67.976, 54.897], ["M6", 78.776, 54.897], ["M6", 89.576, 54.897], ["M6", 100.376, 54.897], ["M6", 111.176, 54.897], ["M6", 121.976, 54.897],
    ["M6", 132.776, 54.897], ["M6", 143.576, 54.897], ["M6", 154.376, 54.897], ["M6", 3.176, 60.297], ["M6", 13.976, 60.297], ["M6", 24.776, 60.297],
    ["M6", 35.576, 60.297], ["M6", 46.376, 60.297], ["M6", 57.176, 60.297], ["M6", 67.976, 60.297], ["M6", 78.776, 60.297], ["M6", 89.576, 60.297],
    ["M6", 100.376, 60.297], ["M6", 111.176, 60.297], ["M6", 121.976, 60.297], ["M6", 132.776, 60.297], ["M6", 143.576, 60.297], ["M6", 154.376, 60.297],
    ["M6", 3.176, 65.697], ["M6", 13.976, 65.697], ["M6", 24.776, 65.697], ["M6", 35.576, 65.697], ["M6", 46.376, 65.697], ["M6", 57.176, 65.697],
    ["M6", 67.976, 65.697], ["M6", 78.776, 65.697], ["M6", 89.576, 65.697], ["M6", 100.376, 65.697], ["M6", 111.176, 65.697], ["M6", 121.976, 65.697],
    ["M6", 132.776, 65.697], ["M6", 143.576, 65.697], ["M6", 154.376, 65.697], ["M6", 3.176, 71.097], ["M6", 13.976, 71.097], ["M6", 24.776, 71.097],
    ["M6", 35.576, 71.097], ["M6", 46.376, 71.097], ["M6", 57.176, 71.097], ["M6", 67.976, 71.097], ["M6", 78.776, 71.097], ["M6", 89.576, 71.097],
    ["M6", 100.376, 71.097], ["M6", 111.176, 71.097], ["M6", 121.976, 71.097], ["M6", 132.776, 71.097], ["M6", 143.576, 71.097], ["M6", 154.376, 71.097],
    ["M6", 3.176, 76.497], ["M6", 13.976, 76.497], ["M6", 24.776, 76.497], ["M6", 35.576, 76.497], ["M6", 46.376, 76.497], ["M6", 57.176, 76.497],
    ["M6", 67.976, 76.497], ["M6", 78.776, 76.497], ["M6", 89.576, 76.497], ["M6", 100.376, 76.497], ["M6", 111.176, 76.497], ["M6", 121.976, 76.497],
    ["M6", 132.776, 76.497], ["M6", 143.576, 76.497], ["M6", 154.376, 76.497], ["M6", 3.176, 81.897], ["M6", 13.976, 81.897], ["M6", 24.776, 81.897],
    ["M6", 35.576, 81.897], ["M6", 46.376, 81.897], ["M6", 57.176, 81.897], ["M6", 67.976, 81.897], ["M6", 78.776, 81.897], ["M6", 89.576, 81.897],
    ["M6", 100.376, 81.897], ["M6", 111.176, 81.897], ["M6", 121.976, 81.897], ["M6", 132.776, 81.897], ["M6", 143.576, 81.897], ["M6", 154.376, 81.897],
    ["M6", 3.176, 87.297], ["M6", 13.976, 87.297], ["M6", 24.776, 87.297], ["M6", 35.576, 87.297], ["M6", 46.376, 87.297], ["M6", 57.176, 87.297],
    ["M6", 67.976, 87.297], ["M6", 78.776, 87.297], ["M6", 89.576, 87.297], ["M6", 100.376, 87.297], ["M6", 111.176, 87.297], ["M6", 121.976, 87.297],
    ["M6", 132.776, 87.297], ["M6", 143.576, 87.297], ["M6", 154.376, 87.297], ["M6", 3.176, 92.697], ["M6", 13.976, 92.697], ["M6", 24.776, 92.697],
    ["M6", 35.576, 92.697], ["M6", 46.376, 92.697], ["M6", 57.176, 92.697], ["M6", 67.976, 92.697], ["M6", 78.776, 92.697], ["M6", 89.576, 92.697],
    ["M6", 100.376, 92.697], ["M6", 111.176, 92.697], ["M6", 121.976, 92.697], ["M6", 132.776, 92.697], ["M6", 143.576, 92.697], ["M6", 154.376, 92.697],
    ["M6", 3.176, 98.097], ["M6", 13.976, 98.097], ["M6", 24.776, 98.097], ["M6", 35.576, 98.097], ["M6", 46.376, 98.097], ["M6", 57.176, 98.097],
    ["M6", 67.976, 98.097], ["M6", 78.776, 98.097], ["M6", 89.576, 98.097], ["M6", 100.376, 98.097], ["M6", 111.176, 98.097], ["M6", 121.976, 98.097],
    ["M6", 132.776, 98.097], ["M6", 143.576, 98.097], ["M6", 154.376, 98.097], ["M6", 3.176, 103.497], ["M6", 13.976, 103.497], ["M6", 24.776, 103.497],
    ["M6", 35.576, 103.497], ["M6", 46.376, 103.497], ["M6", 57.176, 103.497], ["M6", 67.976, 103.497], ["M6", 78.776, 103.497], ["M6", 89.576, 103.497],
    ["M6", 100.376, 103.497], ["M6", 111.176, 103.497], ["M6", 121.976, 103.497], ["M6", 132.776, 103.497], ["M6", 143.576, 103.497], ["M6", 154.376, 103.497],
]
sources.VSS = [
    ["M6", 4.264, 0.513], ["M6", 15.064, 0.513], ["M6", 25.864, 0.513], ["M6", 36.664, 0.513], ["M6", 47.464, 0.513], ["M6", 58.264, 0.513],
    ["M6", 69.064, 0.513], ["M6", 79.864, 0.513], ["M6", 90.664, 0.513], ["M6", 101.464, 0.513], ["M6", 112.264, 0.513], ["M6", 123.064, 0.513],
    ["M6", 133.864, 0.513], ["M6", 144.664, 0.513], ["M6", 155.464, 0.513], ["M6", 4.264, 5.913], ["M6", 15.064, 5.913], ["M6", 25.864, 5.913],
    ["M6", 36.664, 5.913], ["M6", 47.464, 5.913], ["M6", 58.264, 5.913], ["M6", 69.064, 5.913], ["M6", 79.864, 5.913], ["M6", 90.664, 5.913],
    ["M6", 101.464, 5.913], ["M6", 112.264, 5.913], ["M6", 123.064, 5.913], ["M6", 133.864, 5.913], ["M6", 144.664, 5.913], ["M6", 155.464, 5.913],
    ["M6", 4.264, 11.313], ["M6", 15.064, 11.313], ["M6", 25.864, 11.313], ["M6", 36.664, 11.313], ["M6", 47.464, 11.313], ["M6", 58.264, 11.313],
    ["M6", 69.064, 11.313], ["M6", 79.864, 11.313], ["M6", 90.664, 11.313], ["M6", 101.464, 11.313], ["M6", 112.264, 11.313], ["M6", 123.064, 11.313],
    ["M6", 133.864, 11.313], ["M6", 144.664, 11.313], ["M6", 155.464, 11.313], ["M6", 4.264, 16.713], ["M6", 15.064, 16.713], ["M6", 25.864, 16.713],
    ["M6", 36.664, 16.713], ["M6", 47.464, 16.713], ["M6", 58.264, 16.713], ["M6", 69.064, 16.713], ["M6", 79.864, 16.713], ["M6", 90.664, 16.713],
    ["M6", 101.464, 16.713], ["M6", 112.264, 16.713], ["M6", 123.064, 16.713], ["M6", 133.864, 16.713], ["M6", 144.664, 16.713], ["M6", 155.464, 16.713],
    ["M6", 4.264, 22.113], ["M6", 15.064, 22.113], ["M6", 25.864, 22.113], ["M6", 36.664, 22.113], ["M6", 47.464, 22.113], ["M6", 58.264, 22.113],
    ["M6", 69.064, 22.113], ["M6", 79.864, 22.113], ["M6", 90.664, 22.113], ["M6", 101.464, 22.113], ["M6", 112.264, 22.113], ["M6", 123.064, 22.113],
    ["M6", 133.864, 22.113], ["M6", 144.664, 22.113], ["M6", 155.464, 22.113], ["M6", 4.264, 27.513], ["M6", 15.064, 27.513], ["M6", 25.864, 27.513],
    ["M6", 36.664, 27.513], ["M6", 47.464, 27.513], ["M6", 58.264, 27.513], ["M6", 69.064, 27.513], ["M6", 79.864, 27.513], ["M6", 90.664, 27.513],
    ["M6", 101.464, 27.513], ["M6", 112.264, 27.513], ["M6", 123.064, 27.513], ["M6", 133.864, 27.513], ["M6", 144.664, 27.513], ["M6", 155.464, 27.513],
    ["M6", 4.264, 32.913], ["M6", 15.064, 32.913], ["M6", 25.864, 32.913], ["M6", 36.664, 32.913], ["M6", 47.464, 32.913], ["M6", 58.264, 32.913],
    ["M6", 69.064, 32.913], ["M6", 79.864, 32.913], ["M6", 90.664, 32.913], ["M6", 101.464, 32.913], ["M6", 112.264, 32.913], ["M6", 123.064, 32.913],
    ["M6", 133.864, 32.913], ["M6", 144.664, 32.913], ["M6", 155.464, 32.913], ["M6", 4.264, 38.313], ["M6", 15.064, 38.313], ["M6", 25.864, 38.313],
    ["M6", 36.664, 38.313], ["M6", 47.464, 38.313], ["M6", 58.264, 38.313], ["M6", 69.064, 38.313], ["M6", 79.864, 38.313], ["M6", 90.664, 38.313],
    ["M6", 101.464, 38.313], ["M6", 112.264, 38.313], ["M6", 123.064, 38.313], ["M6", 133.864, 38.313], ["M6", 144.664, 38.313], ["M6", 155.464, 38.313],
    ["M6", 4.264, 43.713], ["M6", 15.064, 43.713], ["M6", 25.864, 43.713], ["M6", 36.664, 43.713], ["M6", 47.464, 43.713], ["M6", 58.264, 43.713],
    ["M6", 69.064, 43.713], ["M6", 79.864, 43.713], ["M6", 90.664, 43.713], ["M6", 101.464, 43.713], ["M6", 112.264, 43.713], ["M6", 123.064, 43.713],
    ["M6", 133.864, 43.713], ["M6", 144.664, 43.713], ["M6", 155.464, 43.713], ["M6", 4.264, 49.113], ["M6", 15.064, 49.113], ["M6", 25.864, 49.113],
    ["M6", 36.664, 49.113], ["M6", 47.464, 49.113], ["M6", 58.264, 49.113], ["M6", 69.064, 49.113], ["M6", 79.864, 49.113], ["M6", 90.664, 49.113],
    ["M6", 101.464, 49.113], ["M6", 112.264, 49.113], ["M6", 123.064, 49.113], ["M6", 133.864, 49.113], ["M6", 144.664, 49.113], ["M6", 155.464, 49.113],
    ["M6", 4.264, 54.513], ["M6", 15.064, 54.513], ["M6", 25.864, 54.513], ["M6", 36.664, 54.513], ["M6", 47.464, 54.513], ["M6", 58.264, 54.513],
    ["M6", 69.064, 54.513], ["M6", 79.864, 54.513], ["M6", 90.664, 54.513], ["M6", 101.464, 54.513], ["M6", 112.264, 54.513], ["M6", 123.064, 54.513],
    ["M6", 133.864, 54.513], ["M6", 144.664, 54.513], ["M6", 155.464, 54.513], ["M6", 4.264, 59.913], ["M6", 15.064, 59.913], ["M6", 25.864, 59.913],
    ["M6", 36.664, 59.913], ["M6", 47.464, 59.913], ["M6", 58.264, 59.913], ["M6", 69.064, 59.913], ["M6", 79.864, 59.913], ["M6", 90.664, 59.913],
    ["M6", 101.464, 59.913], ["M6", 112.264, 59.913], ["M6", 123.064, 59.913], ["M6", 133.864, 59.913], ["M6", 144.664, 59.913], ["M6", 155.464, 59.913],
    ["M6", 4.264, 65.313], ["M6", 15.064, 65.313], ["M6", 25.864, 65.313], ["M6", 36.664, 65.313], ["M6", 47.464, 65.313], ["M6", 58.264, 65.313],
    ["M6", 69.064, 65.313], ["M6", 79.864, 65.313], ["M6", 90.664, 65.313], ["M6", 101.464, 65.313], ["M6", 112.264, 65.313], ["M6", 123.064, 65.313],
    ["M6", 133.864, 65.313], ["M6", 144.664, 65.313], ["M6", 155.464, 65.313], ["M6", 4.264, 70.713], ["M6", 15.064, 70.713], ["M6", 25.864, 70.713],
    ["M6", 36.664, 70.713], ["M6", 47.464, 70.713], ["M6", 58.264, 70.713], ["M6", 69.064, 70.713], ["M6", 79.864, 70.713], ["M6", 90.664, 70.713],
    ["M6", 101.464, 70.713], ["M6", 112.264, 70.713], ["M6", 123.064, 70.713], ["M6", 133.864, 70.713], ["M6", 144.664, 70.713], ["M6", 155.464, 70.713],
    ["M6", 4.264, 76.113], ["M6", 15.064, 76.113], ["M6", 25.864, 76.113], ["M6", 36.664, 76.113], ["M6", 47.464, 76.113], ["M6", 58.264, 76.113],
    ["M6", 69.064, 76.113], ["M6", 79.864, 76.113], ["M6", 90.664, 76.113], ["M6", 101.464, 76.113], ["M6", 112.264, 76.113], ["M6", 123.064, 76.113],
    ["M6", 133.864, 76.113], ["M6", 144.664, 76.113], ["M6", 155.464, 76.113], ["M6", 4.264, 81.513], ["M6", 15.064, 81.513], ["M6", 25.864, 81.513],
    ["M6", 36.664, 81.513], ["M6", 47.464, 81.513], ["M6", 58.264, 81.513], ["M6", 69.064, 81.513], ["M6", 79.864, 81.513], ["M6", 90.664, 81.513],
    ["M6", 101.464, 81.513], ["M6", 112.264, 81.513], ["M6", 123.064, 81.513], ["M6", 133.864, 81.513], ["M6", 144.664, 81.513], ["M6", 155.464, 81.513],
    ["M6", 4.264, 86.913], ["M6", 15.064, 86.913], ["M6", 25.864, 86.913], ["M6", 36.664, 86.913], ["M6", 47.464, 86.913], ["M6", 58.264, 86.913],
    ["M6", 69.064, 86.913], ["M6", 79.864, 86.913], ["M6", 90.664, 86.913], ["M6", 101.464, 86.913], ["M6", 112.264, 86.913], ["M6", 123.064, 86.913],
    ["M6", 133.864, 86.913], ["M6", 144.664, 86.913], ["M6", 155.464, 86.913], ["M6", 4.264, 92.313], ["M6", 15.064, 92.313], ["M6", 25.864, 92.313],
    ["M6", 36.664, 92.313], ["M6", 47.464, 92.313], ["M6", 58.264, 92.313], ["M6", 69.064, 92.313], ["M6", 79.864, 92.313], ["M6", 90.664, 92.313],
    ["M6", 101.464, 92.313], ["M6", 112.264, 92.313], ["M6", 123.064, 92.313], ["M6", 133.864, 92.313], ["M6", 144.664, 92.313], ["M6", 155.464, 92.313],
    ["M6", 4.264, 97.713], ["M6", 15.064, 97.713], ["M6", 25.864, 97.713], ["M6", 36.664, 97.713], ["M6", 47.464, 97.713], ["M6", 58.264, 97.713],
    ["M6", 69.064, 97.713], ["M6", 79.864, 97.713], ["M6", 90.664, 97.713], ["M6", 101.464, 97.713], ["M6", 112.264, 97.713], ["M6", 123.064, 97.713],
    ["M6", 133.864, 97.713], ["M6", 144.664, 97.713], ["M6", 155.464, 97.713], ["M6", 4.264, 103.113], ["M6", 15.064, 103.113], ["M6", 25.864, 103.113],
    ["M6", 36.664, 103.113], ["M6", 47.464, 103.113], ["M6", 58.264, 103.113], ["M6", 69.064, 103.113], ["M6", 79.864, 103.113], ["M6", 90.664, 103.113],
    ["M6", 101.464, 103.113], ["M6", 112.264, 103.113], ["M6", 123.064, 103.113], ["M6", 133.864, 103.113], ["M6", 144.664, 103.113], ["M6", 155.464, 103.113],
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
