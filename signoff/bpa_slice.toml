# ----------------------------------------------------------------------
# bpa_slice.toml
# Slice sign-off configuration, revision A0
# ----------------------------------------------------------------------

include = "signoff/bpa_slice.limits.toml"
design  = "build/bench_src/bpa_slice.json"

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
# without an M7 strap at its edges, 3.944 um; the other copies leave
# 2.000, 1.744, 2.000 um.
sources.VDD = [
    ["M6", 3.688, 0.897], ["M6", 9.088, 0.897], ["M6", 14.488, 0.897], ["M6", 19.888, 0.897], ["M6", 25.288, 0.897], ["M6", 30.688, 0.897],
    ["M6", 36.088, 0.897], ["M6", 41.488, 0.897], ["M6", 46.888, 0.897], ["M6", 52.288, 0.897], ["M6", 57.688, 0.897], ["M6", 63.088, 0.897],
    ["M6", 68.488, 0.897], ["M6", 73.888, 0.897], ["M6", 79.288, 0.897], ["M6", 84.688, 0.897], ["M6", 90.088, 0.897], ["M6", 95.488, 0.897],
    ["M6", 100.888, 0.897], ["M6", 106.288, 0.897], ["M6", 111.688, 0.897], ["M6", 117.088, 0.897], ["M6", 122.488, 0.897], ["M6", 127.888, 0.897],
    ["M6", 133.288, 0.897], ["M6", 138.688, 0.897], ["M6", 144.088, 0.897], ["M6", 149.488, 0.897], ["M6", 154.888, 0.897], ["M6", 160.288, 0.897],
    ["M6", 3.688, 6.297], ["M6", 9.088, 6.297], ["M6", 14.488, 6.297], ["M6", 19.888, 6.297], ["M6", 25.288, 6.297], ["M6", 30.688, 6.297],
    ["M6", 36.088, 6.297], ["M6", 41.488, 6.297], ["M6", 46.888, 6.297], ["M6", 52.288, 6.297], ["M6", 57.688, 6.297], ["M6", 63.088, 6.297],
    ["M6", 68.488, 6.297], ["M6", 73.888, 6.297], ["M6", 79.288, 6.297], ["M6", 84.688, 6.297], ["M6", 90.088, 6.297], ["M6", 95.488, 6.297],
    ["M6", 100.888, 6.297], ["M6", 106.288, 6.297], ["M6", 111.688, 6.297], ["M6", 117.088, 6.297], ["M6", 122.488, 6.297], ["M6", 127.888, 6.297],
    ["M6", 133.288, 6.297], ["M6", 138.688, 6.297], ["M6", 144.088, 6.297], ["M6", 149.488, 6.297], ["M6", 154.888, 6.297], ["M6", 160.288, 6.297],
    ["M6", 3.688, 11.697], ["M6", 9.088, 11.697], ["M6", 14.488, 11.697], ["M6", 19.888, 11.697], ["M6", 25.288, 11.697], ["M6", 30.688, 11.697],
    ["M6", 36.088, 11.697], ["M6", 41.488, 11.697], ["M6", 46.888, 11.697], ["M6", 52.288, 11.697], ["M6", 57.688, 11.697], ["M6", 63.088, 11.697],
    ["M6", 68.488, 11.697], ["M6", 73.888, 11.697], ["M6", 79.288, 11.697], ["M6", 84.688, 11.697], ["M6", 90.088, 11.697], ["M6", 95.488, 11.697],
    ["M6", 100.888, 11.697], ["M6", 106.288, 11.697], ["M6", 111.688, 11.697], ["M6", 117.088, 11.697], ["M6", 122.488, 11.697], ["M6", 127.888, 11.697],
    ["M6", 133.288, 11.697], ["M6", 138.688, 11.697], ["M6", 144.088, 11.697], ["M6", 149.488, 11.697], ["M6", 154.888, 11.697], ["M6", 160.288, 11.697],
    ["M6", 3.688, 17.097], ["M6", 9.088, 17.097], ["M6", 14.488, 17.097], ["M6", 19.888, 17.097], ["M6", 25.288, 17.097], ["M6", 30.688, 17.097],
    ["M6", 36.088, 17.097], ["M6", 41.488, 17.097], ["M6", 46.888, 17.097], ["M6", 52.288, 17.097], ["M6", 57.688, 17.097], ["M6", 63.088, 17.097],
    ["M6", 68.488, 17.097], ["M6", 73.888, 17.097], ["M6", 79.288, 17.097], ["M6", 84.688, 17.097], ["M6", 90.088, 17.097], ["M6", 95.488, 17.097],
    ["M6", 100.888, 17.097], ["M6", 106.288, 17.097], ["M6", 111.688, 17.097], ["M6", 117.088, 17.097], ["M6", 122.488, 17.097], ["M6", 127.888, 17.097],
    ["M6", 133.288, 17.097], ["M6", 138.688, 17.097], ["M6", 144.088, 17.097], ["M6", 149.488, 17.097], ["M6", 154.888, 17.097], ["M6", 160.288, 17.097],
    ["M6", 3.688, 22.497], ["M6", 9.088, 22.497], ["M6", 14.488, 22.497], ["M6", 19.888, 22.497], ["M6", 25.288, 22.497], ["M6", 30.688, 22.497],
    ["M6", 36.088, 22.497], ["M6", 41.488, 22.497], ["M6", 46.888, 22.497], ["M6", 52.288, 22.497], ["M6", 57.688, 22.497], ["M6", 63.088, 22.497],
    ["M6", 68.488, 22.497], ["M6", 73.888, 22.497], ["M6", 79.288, 22.497], ["M6", 84.688, 22.497], ["M6", 90.088, 22.497], ["M6", 95.488, 22.497],
    ["M6", 100.888, 22.497], ["M6", 106.288, 22.497], ["M6", 111.688, 22.497], ["M6", 117.088, 22.497], ["M6", 122.488, 22.497], ["M6", 127.888, 22.497],
    ["M6", 133.288, 22.497], ["M6", 138.688, 22.497], ["M6", 144.088, 22.497], ["M6", 149.488, 22.497], ["M6", 154.888, 22.497], ["M6", 160.288, 22.497],
    ["M6", 3.688, 27.897], ["M6", 9.088, 27.897], ["M6", 14.488, 27.897], ["M6", 19.888, 27.897], ["M6", 25.288, 27.897], ["M6", 30.688, 27.897],
    ["M6", 36.088, 27.897], ["M6", 41.488, 27.897], ["M6", 46.888, 27.897], ["M6", 52.288, 27.897], ["M6", 57.688, 27.897], ["M6", 63.088, 27.897],
    ["M6", 68.488, 27.897], ["M6", 73.888, 27.897], ["M6", 79.288, 27.897], ["M6", 84.688, 27.897], ["M6", 90.088, 27.897], ["M6", 95.488, 27.897],
    ["M6", 100.888, 27.897], ["M6", 106.288, 27.897], ["M6", 111.688, 27.897], ["M6", 117.088, 27.897], ["M6", 122.488, 27.897], ["M6", 127.888, 27.897],
    ["M6", 133.288, 27.897], ["M6", 138.688, 27.897], ["M6", 144.088, 27.897], ["M6", 149.488, 27.897], ["M6", 154.888, 27.897], ["M6", 160.288, 27.897],
    ["M6", 3.688, 33.297], ["M6", 9.088, 33.297], ["M6", 14.488, 33.297], ["M6", 19.888, 33.297], ["M6", 25.288, 33.297], ["M6", 30.688, 33.297],
    ["M6", 36.088, 33.297], ["M6", 41.488, 33.297], ["M6", 46.888, 33.297], ["M6", 52.288, 33.297], ["M6", 57.688, 33.297], ["M6", 63.088, 33.297],
    ["M6", 68.488, 33.297], ["M6", 73.888, 33.297], ["M6", 79.288, 33.297], ["M6", 84.688, 33.297], ["M6", 90.088, 33.297], ["M6", 95.488, 33.297],
    ["M6", 100.888, 33.297], ["M6", 106.288, 33.297], ["M6", 111.688, 33.297], ["M6", 117.088, 33.297], ["M6", 122.488, 33.297], ["M6", 127.888, 33.297],
    ["M6", 133.288, 33.297], ["M6", 138.688, 33.297], ["M6", 144.088, 33.297], ["M6", 149.488, 33.297], ["M6", 154.888, 33.297], ["M6", 160.288, 33.297],
    ["M6", 3.688, 38.697], ["M6", 9.088, 38.697], ["M6", 14.488, 38.697], ["M6", 19.888, 38.697], ["M6", 25.288, 38.697], ["M6", 30.688, 38.697],
    ["M6", 36.088, 38.697], ["M6", 41.488, 38.697], ["M6", 46.888, 38.697], ["M6", 52.288, 38.697], ["M6", 57.688, 38.697], ["M6", 63.088, 38.697],
    ["M6", 68.488, 38.697], ["M6", 73.888, 38.697], ["M6", 79.288, 38.697], ["M6", 84.688, 38.697], ["M6", 90.088, 38.697], ["M6", 95.488, 38.697],
    ["M6", 100.888, 38.697], ["M6", 106.288, 38.697], ["M6", 111.688, 38.697], ["M6", 117.088, 38.697], ["M6", 122.488, 38.697], ["M6", 127.888, 38.697],
    ["M6", 133.288, 38.697], ["M6", 138.688, 38.697], ["M6", 144.088, 38.697], ["M6", 149.488, 38.697], ["M6", 154.888, 38.697], ["M6", 160.288, 38.697],
    ["M6", 3.688, 44.097], ["M6", 9.088, 44.097], ["M6", 14.488, 44.097], ["M6", 19.888, 44.097], ["M6", 25.288, 44.097], ["M6", 30.688, 44.097],
    ["M6", 36.088, 44.097], ["M6", 41.488, 44.097], ["M6", 46.888, 44.097], ["M6", 52.288, 44.097], ["M6", 57.688, 44.097], ["M6", 63.088, 44.097],
    ["M6", 68.488, 44.097], ["M6", 73.888, 44.097], ["M6", 79.288, 44.097], ["M6", 84.688, 44.097], ["M6", 90.088, 44.097], ["M6", 95.488, 44.097],
    ["M6", 100.888, 44.097], ["M6", 106.288, 44.097], ["M6", 111.688, 44.097], ["M6", 117.088, 44.097], ["M6", 122.488, 44.097], ["M6", 127.888, 44.097],
    ["M6", 133.288, 44.097], ["M6", 138.688, 44.097], ["M6", 144.088, 44.097], ["M6", 149.488, 44.097], ["M6", 154.888, 44.097], ["M6", 160.288, 44.097],
    ["M6", 3.688, 49.497], ["M6", 9.088, 49.497], ["M6", 14.488, 49.497], ["M6", 19.888, 49.497], ["M6", 25.288, 49.497], ["M6", 30.688, 49.497],
    ["M6", 36.088, 49.497], ["M6", 41.488, 49.497], ["M6", 46.888, 49.497], ["M6", 52.288, 49.497], ["M6", 57.688, 49.497], ["M6", 63.088, 49.497],
    ["M6", 68.488, 49.497], ["M6", 73.888, 49.497], ["M6", 79.288, 49.497], ["M6", 84.688, 49.497], ["M6", 90.088, 49.497], ["M6", 95.488, 49.497],
    ["M6", 100.888, 49.497], ["M6", 106.288, 49.497], ["M6", 111.688, 49.497], ["M6", 117.088, 49.497], ["M6", 122.488, 49.497], ["M6", 127.888, 49.497],
    ["M6", 133.288, 49.497], ["M6", 138.688, 49.497], ["M6", 144.088, 49.497], ["M6", 149.488, 49.497], ["M6", 154.888, 49.497], ["M6", 160.288, 49.497],
    ["M6", 3.688, 54.897], ["M6", 9.088, 54.897], ["M6", 14.488, 54.897], ["M6", 19.888, 54.897], ["M6", 25.288, 54.897], ["M6", 30.688, 54.897],
    ["M6", 36.088, 54.897], ["M6", 41.488, 54.897], ["M6", 46.888, 54.897], ["M6", 52.288, 54.897], ["M6", 57.688, 54.897], ["M6", 63.088, 54.897],
    ["M6", 68.488, 54.897], ["M6", 73.888, 54.897], ["M6", 79.288, 54.897], ["M6", 84.688, 54.897], ["M6", 90.088, 54.897], ["M6", 95.488, 54.897],
    ["M6", 100.888, 54.897], ["M6", 106.288, 54.897], ["M6", 111.688, 54.897], ["M6", 117.088, 54.897], ["M6", 122.488, 54.897], ["M6", 127.888, 54.897],
    ["M6", 133.288, 54.897], ["M6", 138.688, 54.897], ["M6", 144.088, 54.897], ["M6", 149.488, 54.897], ["M6", 154.888, 54.897], ["M6", 160.288, 54.897],
    ["M6", 3.688, 60.297], ["M6", 9.088, 60.297], ["M6", 14.488, 60.297], ["M6", 19.888, 60.297], ["M6", 25.288, 60.297], ["M6", 30.688, 60.297],
    ["M6", 36.088, 60.297], ["M6", 41.488, 60.297], ["M6", 46.888, 60.297], ["M6", 52.288, 60.297], ["M6", 57.688, 60.297], ["M6", 63.088, 60.297],
    ["M6", 68.488, 60.297], ["M6", 73.888, 60.297], ["M6", 79.288, 60.297], ["M6", 84.688, 60.297], ["M6", 90.088, 60.297], ["M6", 95.488, 60.297],
    ["M6", 100.888, 60.297], ["M6", 106.288, 60.297], ["M6", 111.688, 60.297], ["M6", 117.088, 60.297], ["M6", 122.488, 60.297], ["M6", 127.888, 60.297],
    ["M6", 133.288, 60.297], ["M6", 138.688, 60.297], ["M6", 144.088, 60.297], ["M6", 149.488, 60.297], ["M6", 154.888, 60.297], ["M6", 160.288, 60.297],
    ["M6", 3.688, 65.697], ["M6", 9.088, 65.697], ["M6", 14.488, 65.697], ["M6", 19.888, 65.697], ["M6", 25.288, 65.697], ["M6", 30.688, 65.697],
    ["M6", 36.088, 65.697], ["M6", 41.488, 65.697], ["M6", 46.888, 65.697], ["M6", 52.288, 65.697], ["M6", 57.688, 65.697], ["M6", 63.088, 65.697],
    ["M6", 68.488, 65.697], ["M6", 73.888, 65.697], ["M6", 79.288, 65.697], ["M6", 84.688, 65.697], ["M6", 90.088, 65.697], ["M6", 95.488, 65.697],
    ["M6", 100.888, 65.697], ["M6", 106.288, 65.697], ["M6", 111.688, 65.697], ["M6", 117.088, 65.697], ["M6", 122.488, 65.697], ["M6", 127.888, 65.697],
    ["M6", 133.288, 65.697], ["M6", 138.688, 65.697], ["M6", 144.088, 65.697], ["M6", 149.488, 65.697], ["M6", 154.888, 65.697], ["M6", 160.288, 65.697],
    ["M6", 3.688, 71.097], ["M6", 9.088, 71.097], ["M6", 14.488, 71.097], ["M6", 19.888, 71.097], ["M6", 25.288, 71.097], ["M6", 30.688, 71.097],
    ["M6", 36.088, 71.097], ["M6", 41.488, 71.097], ["M6", 46.888, 71.097], ["M6", 52.288, 71.097], ["M6", 57.688, 71.097], ["M6", 63.088, 71.097],
    ["M6", 68.488, 71.097], ["M6", 73.888, 71.097], ["M6", 79.288, 71.097], ["M6", 84.688, 71.097], ["M6", 90.088, 71.097], ["M6", 95.488, 71.097],
    ["M6", 100.888, 71.097], ["M6", 106.288, 71.097], ["M6", 111.688, 71.097], ["M6", 117.088, 71.097], ["M6", 122.488, 71.097], ["M6", 127.888, 71.097],
    ["M6", 133.288, 71.097], ["M6", 138.688, 71.097], ["M6", 144.088, 71.097], ["M6", 149.488, 71.097], ["M6", 154.888, 71.097], ["M6", 160.288, 71.097],
    ["M6", 3.688, 76.497], ["M6", 9.088, 76.497], ["M6", 14.488, 76.497], ["M6", 19.888, 76.497], ["M6", 25.288, 76.497], ["M6", 30.688, 76.497],
    ["M6", 36.088, 76.497], ["M6", 41.488, 76.497], ["M6", 46.888, 76.497], ["M6", 52.288, 76.497], ["M6", 57.688, 76.497], ["M6", 63.088, 76.497],
    ["M6", 68.488, 76.497], ["M6", 73.888, 76.497], ["M6", 79.288, 76.497], ["M6", 84.688, 76.497], ["M6", 90.088, 76.497], ["M6", 95.488, 76.497],
    ["M6", 100.888, 76.497], ["M6", 106.288, 76.497], ["M6", 111.688, 76.497], ["M6", 117.088, 76.497], ["M6", 122.488, 76.497], ["M6", 127.888, 76.497],
    ["M6", 133.288, 76.497], ["M6", 138.688, 76.497], ["M6", 144.088, 76.497], ["M6", 149.488, 76.497], ["M6", 154.888, 76.497], ["M6", 160.288, 76.497],
    ["M6", 3.688, 81.897], ["M6", 9.088, 81.897], ["M6", 14.488, 81.897], ["M6", 19.888, 81.897], ["M6", 25.288, 81.897], ["M6", 30.688, 81.897],
    ["M6", 36.088, 81.897], ["M6", 41.488, 81.897], ["M6", 46.888, 81.897], ["M6", 52.288, 81.897], ["M6", 57.688, 81.897], ["M6", 63.088, 81.897],
    ["M6", 68.488, 81.897], ["M6", 73.888, 81.897], ["M6", 79.288, 81.897], ["M6", 84.688, 81.897], ["M6", 90.088, 81.897], ["M6", 95.488, 81.897],
    ["M6", 100.888, 81.897], ["M6", 106.288, 81.897], ["M6", 111.688, 81.897], ["M6", 117.088, 81.897], ["M6", 122.488, 81.897], ["M6", 127.888, 81.897],
    ["M6", 133.288, 81.897], ["M6", 138.688, 81.897], ["M6", 144.088, 81.897], ["M6", 149.488, 81.897], ["M6", 154.888, 81.897], ["M6", 160.288, 81.897],
    ["M6", 3.688, 87.297], ["M6", 9.088, 87.297], ["M6", 14.488, 87.297], ["M6", 19.888, 87.297], ["M6", 25.288, 87.297], ["M6", 30.688, 87.297],
    ["M6", 36.088, 87.297], ["M6", 41.488, 87.297], ["M6", 46.888, 87.297], ["M6", 52.288, 87.297], ["M6", 57.688, 87.297], ["M6", 63.088, 87.297],
    ["M6", 68.488, 87.297], ["M6", 73.888, 87.297], ["M6", 79.288, 87.297], ["M6", 84.688, 87.297], ["M6", 90.088, 87.297], ["M6", 95.488, 87.297],
    ["M6", 100.888, 87.297], ["M6", 106.288, 87.297], ["M6", 111.688, 87.297], ["M6", 117.088, 87.297], ["M6", 122.488, 87.297], ["M6", 127.888, 87.297],
    ["M6", 133.288, 87.297], ["M6", 138.688, 87.297], ["M6", 144.088, 87.297], ["M6", 149.488, 87.297], ["M6", 154.888, 87.297], ["M6", 160.288, 87.297],
    ["M6", 3.688, 92.697], ["M6", 9.088, 92.697], ["M6", 14.488, 92.697], ["M6", 19.888, 92.697], ["M6", 25.288, 92.697], ["M6", 30.688, 92.697],
    ["M6", 36.088, 92.697], ["M6", 41.488, 92.697], ["M6", 46.888, 92.697], ["M6", 52.288, 92.697], ["M6", 57.688, 92.697], ["M6", 63.088, 92.697],
    ["M6", 68.488, 92.697], ["M6", 73.888, 92.697], ["M6", 79.288, 92.697], ["M6", 84.688, 92.697], ["M6", 90.088, 92.697], ["M6", 95.488, 92.697],
    ["M6", 100.888, 92.697], ["M6", 106.288, 92.697], ["M6", 111.688, 92.697], ["M6", 117.088, 92.697], ["M6", 122.488, 92.697], ["M6", 127.888, 92.697],
    ["M6", 133.288, 92.697], ["M6", 138.688, 92.697], ["M6", 144.088, 92.697], ["M6", 149.488, 92.697], ["M6", 154.888, 92.697], ["M6", 160.288, 92.697],
    ["M6", 3.688, 98.097], ["M6", 9.088, 98.097], ["M6", 14.488, 98.097], ["M6", 19.888, 98.097], ["M6", 25.288, 98.097], ["M6", 30.688, 98.097],
    ["M6", 36.088, 98.097], ["M6", 41.488, 98.097], ["M6", 46.888, 98.097], ["M6", 52.288, 98.097], ["M6", 57.688, 98.097], ["M6", 63.088, 98.097],
    ["M6", 68.488, 98.097], ["M6", 73.888, 98.097], ["M6", 79.288, 98.097], ["M6", 84.688, 98.097], ["M6", 90.088, 98.097], ["M6", 95.488, 98.097],
    ["M6", 100.888, 98.097], ["M6", 106.288, 98.097], ["M6", 111.688, 98.097], ["M6", 117.088, 98.097], ["M6", 122.488, 98.097], ["M6", 127.888, 98.097],
    ["M6", 133.288, 98.097], ["M6", 138.688, 98.097], ["M6", 144.088, 98.097], ["M6", 149.488, 98.097], ["M6", 154.888, 98.097], ["M6", 160.288, 98.097],
    ["M6", 3.688, 103.497], ["M6", 9.088, 103.497], ["M6", 14.488, 103.497], ["M6", 19.888, 103.497], ["M6", 25.288, 103.497], ["M6", 30.688, 103.497],
    ["M6", 36.088, 103.497], ["M6", 41.488, 103.497], ["M6", 46.888, 103.497], ["M6", 52.288, 103.497], ["M6", 57.688, 103.497], ["M6", 63.088, 103.497],
    ["M6", 68.488, 103.497], ["M6", 73.888, 103.497], ["M6", 79.288, 103.497], ["M6", 84.688, 103.497], ["M6", 90.088, 103.497], ["M6", 95.488, 103.497],
    ["M6", 100.888, 103.497], ["M6", 106.288, 103.497], ["M6", 111.688, 103.497], ["M6", 117.088, 103.497], ["M6", 122.488, 103.497], ["M6", 127.888, 103.497],
    ["M6", 133.288, 103.497], ["M6", 138.688, 103.497], ["M6", 144.088, 103.497], ["M6", 149.488, 103.497], ["M6", 154.888, 103.497], ["M6", 160.288, 103.497],
]
sources.VSS = [
    ["M6", 4.264, 0.513], ["M6", 9.664, 0.513], ["M6", 15.064, 0.513], ["M6", 20.464, 0.513], ["M6", 25.864, 0.513], ["M6", 31.264, 0.513],
    ["M6", 36.664, 0.513], ["M6", 42.064, 0.513], ["M6", 47.464, 0.513], ["M6", 52.864, 0.513], ["M6", 58.264, 0.513], ["M6", 63.664, 0.513],
    ["M6", 69.064, 0.513], ["M6", 74.464, 0.513], ["M6", 79.864, 0.513], ["M6", 85.264, 0.513], ["M6", 90.664, 0.513], ["M6", 96.064, 0.513],
    ["M6", 101.464, 0.513], ["M6", 106.864, 0.513], ["M6", 112.264, 0.513], ["M6", 117.664, 0.513], ["M6", 123.064, 0.513], ["M6", 128.464, 0.513],
    ["M6", 133.864, 0.513], ["M6", 139.264, 0.513], ["M6", 144.664, 0.513], ["M6", 150.064, 0.513], ["M6", 155.464, 0.513], ["M6", 160.864, 0.513],
    ["M6", 4.264, 5.913], ["M6", 9.664, 5.913], ["M6", 15.064, 5.913], ["M6", 20.464, 5.913], ["M6", 25.864, 5.913], ["M6", 31.264, 5.913],
    ["M6", 36.664, 5.913], ["M6", 42.064, 5.913], ["M6", 47.464, 5.913], ["M6", 52.864, 5.913], ["M6", 58.264, 5.913], ["M6", 63.664, 5.913],
    ["M6", 69.064, 5.913], ["M6", 74.464, 5.913], ["M6", 79.864, 5.913], ["M6", 85.264, 5.913], ["M6", 90.664, 5.913], ["M6", 96.064, 5.913],
    ["M6", 101.464, 5.913], ["M6", 106.864, 5.913], ["M6", 112.264, 5.913], ["M6", 117.664, 5.913], ["M6", 123.064, 5.913], ["M6", 128.464, 5.913],
    ["M6", 133.864, 5.913], ["M6", 139.264, 5.913], ["M6", 144.664, 5.913], ["M6", 150.064, 5.913], ["M6", 155.464, 5.913], ["M6", 160.864, 5.913],
    ["M6", 4.264, 11.313], ["M6", 9.664, 11.313], ["M6", 15.064, 11.313], ["M6", 20.464, 11.313], ["M6", 25.864, 11.313], ["M6", 31.264, 11.313],
    ["M6", 36.664, 11.313], ["M6", 42.064, 11.313], ["M6", 47.464, 11.313], ["M6", 52.864, 11.313], ["M6", 58.264, 11.313], ["M6", 63.664, 11.313],
    ["M6", 69.064, 11.313], ["M6", 74.464, 11.313], ["M6", 79.864, 11.313], ["M6", 85.264, 11.313], ["M6", 90.664, 11.313], ["M6", 96.064, 11.313],
    ["M6", 101.464, 11.313], ["M6", 106.864, 11.313], ["M6", 112.264, 11.313], ["M6", 117.664, 11.313], ["M6", 123.064, 11.313], ["M6", 128.464, 11.313],
    ["M6", 133.864, 11.313], ["M6", 139.264, 11.313], ["M6", 144.664, 11.313], ["M6", 150.064, 11.313], ["M6", 155.464, 11.313], ["M6", 160.864, 11.313],
    ["M6", 4.264, 16.713], ["M6", 9.664, 16.713], ["M6", 15.064, 16.713], ["M6", 20.464, 16.713], ["M6", 25.864, 16.713], ["M6", 31.264, 16.713],
    ["M6", 36.664, 16.713], ["M6", 42.064, 16.713], ["M6", 47.464, 16.713], ["M6", 52.864, 16.713], ["M6", 58.264, 16.713], ["M6", 63.664, 16.713],
    ["M6", 69.064, 16.713], ["M6", 74.464, 16.713], ["M6", 79.864, 16.713], ["M6", 85.264, 16.713], ["M6", 90.664, 16.713], ["M6", 96.064, 16.713],
    ["M6", 101.464, 16.713], ["M6", 106.864, 16.713], ["M6", 112.264, 16.713], ["M6", 117.664, 16.713], ["M6", 123.064, 16.713], ["M6", 128.464, 16.713],
    ["M6", 133.864, 16.713], ["M6", 139.264, 16.713], ["M6", 144.664, 16.713], ["M6", 150.064, 16.713], ["M6", 155.464, 16.713], ["M6", 160.864, 16.713],
    ["M6", 4.264, 22.113], ["M6", 9.664, 22.113], ["M6", 15.064, 22.113], ["M6", 20.464, 22.113], ["M6", 25.864, 22.113], ["M6", 31.264, 22.113],
    ["M6", 36.664, 22.113], ["M6", 42.064, 22.113], ["M6", 47.464, 22.113], ["M6", 52.864, 22.113], ["M6", 58.264, 22.113], ["M6", 63.664, 22.113],
    ["M6", 69.064, 22.113], ["M6", 74.464, 22.113], ["M6", 79.864, 22.113], ["M6", 85.264, 22.113], ["M6", 90.664, 22.113], ["M6", 96.064, 22.113],
    ["M6", 101.464, 22.113], ["M6", 106.864, 22.113], ["M6", 112.264, 22.113], ["M6", 117.664, 22.113], ["M6", 123.064, 22.113], ["M6", 128.464, 22.113],
    ["M6", 133.864, 22.113], ["M6", 139.264, 22.113], ["M6", 144.664, 22.113], ["M6", 150.064, 22.113], ["M6", 155.464, 22.113], ["M6", 160.864, 22.113],
    ["M6", 4.264, 27.513], ["M6", 9.664, 27.513], ["M6", 15.064, 27.513], ["M6", 20.464, 27.513], ["M6", 25.864, 27.513], ["M6", 31.264, 27.513],
    ["M6", 36.664, 27.513], ["M6", 42.064, 27.513], ["M6", 47.464, 27.513], ["M6", 52.864, 27.513], ["M6", 58.264, 27.513], ["M6", 63.664, 27.513],
    ["M6", 69.064, 27.513], ["M6", 74.464, 27.513], ["M6", 79.864, 27.513], ["M6", 85.264, 27.513], ["M6", 90.664, 27.513], ["M6", 96.064, 27.513],
    ["M6", 101.464, 27.513], ["M6", 106.864, 27.513], ["M6", 112.264, 27.513], ["M6", 117.664, 27.513], ["M6", 123.064, 27.513], ["M6", 128.464, 27.513],
    ["M6", 133.864, 27.513], ["M6", 139.264, 27.513], ["M6", 144.664, 27.513], ["M6", 150.064, 27.513], ["M6", 155.464, 27.513], ["M6", 160.864, 27.513],
    ["M6", 4.264, 32.913], ["M6", 9.664, 32.913], ["M6", 15.064, 32.913], ["M6", 20.464, 32.913], ["M6", 25.864, 32.913], ["M6", 31.264, 32.913],
    ["M6", 36.664, 32.913], ["M6", 42.064, 32.913], ["M6", 47.464, 32.913], ["M6", 52.864, 32.913], ["M6", 58.264, 32.913], ["M6", 63.664, 32.913],
    ["M6", 69.064, 32.913], ["M6", 74.464, 32.913], ["M6", 79.864, 32.913], ["M6", 85.264, 32.913], ["M6", 90.664, 32.913], ["M6", 96.064, 32.913],
    ["M6", 101.464, 32.913], ["M6", 106.864, 32.913], ["M6", 112.264, 32.913], ["M6", 117.664, 32.913], ["M6", 123.064, 32.913], ["M6", 128.464, 32.913],
    ["M6", 133.864, 32.913], ["M6", 139.264, 32.913], ["M6", 144.664, 32.913], ["M6", 150.064, 32.913], ["M6", 155.464, 32.913], ["M6", 160.864, 32.913],
    ["M6", 4.264, 38.313], ["M6", 9.664, 38.313], ["M6", 15.064, 38.313], ["M6", 20.464, 38.313], ["M6", 25.864, 38.313], ["M6", 31.264, 38.313],
    ["M6", 36.664, 38.313], ["M6", 42.064, 38.313], ["M6", 47.464, 38.313], ["M6", 52.864, 38.313], ["M6", 58.264, 38.313], ["M6", 63.664, 38.313],
    ["M6", 69.064, 38.313], ["M6", 74.464, 38.313], ["M6", 79.864, 38.313], ["M6", 85.264, 38.313], ["M6", 90.664, 38.313], ["M6", 96.064, 38.313],
    ["M6", 101.464, 38.313], ["M6", 106.864, 38.313], ["M6", 112.264, 38.313], ["M6", 117.664, 38.313], ["M6", 123.064, 38.313], ["M6", 128.464, 38.313],
    ["M6", 133.864, 38.313], ["M6", 139.264, 38.313], ["M6", 144.664, 38.313], ["M6", 150.064, 38.313], ["M6", 155.464, 38.313], ["M6", 160.864, 38.313],
    ["M6", 4.264, 43.713], ["M6", 9.664, 43.713], ["M6", 15.064, 43.713], ["M6", 20.464, 43.713], ["M6", 25.864, 43.713], ["M6", 31.264, 43.713],
    ["M6", 36.664, 43.713], ["M6", 42.064, 43.713], ["M6", 47.464, 43.713], ["M6", 52.864, 43.713], ["M6", 58.264, 43.713], ["M6", 63.664, 43.713],
    ["M6", 69.064, 43.713], ["M6", 74.464, 43.713], ["M6", 79.864, 43.713], ["M6", 85.264, 43.713], ["M6", 90.664, 43.713], ["M6", 96.064, 43.713],
    ["M6", 101.464, 43.713], ["M6", 106.864, 43.713], ["M6", 112.264, 43.713], ["M6", 117.664, 43.713], ["M6", 123.064, 43.713], ["M6", 128.464, 43.713],
    ["M6", 133.864, 43.713], ["M6", 139.264, 43.713], ["M6", 144.664, 43.713], ["M6", 150.064, 43.713], ["M6", 155.464, 43.713], ["M6", 160.864, 43.713],
    ["M6", 4.264, 49.113], ["M6", 9.664, 49.113], ["M6", 15.064, 49.113], ["M6", 20.464, 49.113], ["M6", 25.864, 49.113], ["M6", 31.264, 49.113],
    ["M6", 36.664, 49.113], ["M6", 42.064, 49.113], ["M6", 47.464, 49.113], ["M6", 52.864, 49.113], ["M6", 58.264, 49.113], ["M6", 63.664, 49.113],
    ["M6", 69.064, 49.113], ["M6", 74.464, 49.113], ["M6", 79.864, 49.113], ["M6", 85.264, 49.113], ["M6", 90.664, 49.113], ["M6", 96.064, 49.113],
    ["M6", 101.464, 49.113], ["M6", 106.864, 49.113], ["M6", 112.264, 49.113], ["M6", 117.664, 49.113], ["M6", 123.064, 49.113], ["M6", 128.464, 49.113],
    ["M6", 133.864, 49.113], ["M6", 139.264, 49.113], ["M6", 144.664, 49.113], ["M6", 150.064, 49.113], ["M6", 155.464, 49.113], ["M6", 160.864, 49.113],
    ["M6", 4.264, 54.513], ["M6", 9.664, 54.513], ["M6", 15.064, 54.513], ["M6", 20.464, 54.513], ["M6", 25.864, 54.513], ["M6", 31.264, 54.513],
    ["M6", 36.664, 54.513], ["M6", 42.064, 54.513], ["M6", 47.464, 54.513], ["M6", 52.864, 54.513], ["M6", 58.264, 54.513], ["M6", 63.664, 54.513],
    ["M6", 69.064, 54.513], ["M6", 74.464, 54.513], ["M6", 79.864, 54.513], ["M6", 85.264, 54.513], ["M6", 90.664, 54.513], ["M6", 96.064, 54.513],
    ["M6", 101.464, 54.513], ["M6", 106.864, 54.513], ["M6", 112.264, 54.513], ["M6", 117.664, 54.513], ["M6", 123.064, 54.513], ["M6", 128.464, 54.513],
    ["M6", 133.864, 54.513], ["M6", 139.264, 54.513], ["M6", 144.664, 54.513], ["M6", 150.064, 54.513], ["M6", 155.464, 54.513], ["M6", 160.864, 54.513],
    ["M6", 4.264, 59.913], ["M6", 9.664, 59.913], ["M6", 15.064, 59.913], ["M6", 20.464, 59.913], ["M6", 25.864, 59.913], ["M6", 31.264, 59.913],
    ["M6", 36.664, 59.913], ["M6", 42.064, 59.913], ["M6", 47.464, 59.913], ["M6", 52.864, 59.913], ["M6", 58.264, 59.913], ["M6", 63.664, 59.913],
    ["M6", 69.064, 59.913], ["M6", 74.464, 59.913], ["M6", 79.864, 59.913], ["M6", 85.264, 59.913], ["M6", 90.664, 59.913], ["M6", 96.064, 59.913],
    ["M6", 101.464, 59.913], ["M6", 106.864, 59.913], ["M6", 112.264, 59.913], ["M6", 117.664, 59.913], ["M6", 123.064, 59.913], ["M6", 128.464, 59.913],
    ["M6", 133.864, 59.913], ["M6", 139.264, 59.913], ["M6", 144.664, 59.913], ["M6", 150.064, 59.913], ["M6", 155.464, 59.913], ["M6", 160.864, 59.913],
    ["M6", 4.264, 65.313], ["M6", 9.664, 65.313], ["M6", 15.064, 65.313], ["M6", 20.464, 65.313], ["M6", 25.864, 65.313], ["M6", 31.264, 65.313],
    ["M6", 36.664, 65.313], ["M6", 42.064, 65.313], ["M6", 47.464, 65.313], ["M6", 52.864, 65.313], ["M6", 58.264, 65.313], ["M6", 63.664, 65.313],
    ["M6", 69.064, 65.313], ["M6", 74.464, 65.313], ["M6", 79.864, 65.313], ["M6", 85.264, 65.313], ["M6", 90.664, 65.313], ["M6", 96.064, 65.313],
    ["M6", 101.464, 65.313], ["M6", 106.864, 65.313], ["M6", 112.264, 65.313], ["M6", 117.664, 65.313], ["M6", 123.064, 65.313], ["M6", 128.464, 65.313],
    ["M6", 133.864, 65.313], ["M6", 139.264, 65.313], ["M6", 144.664, 65.313], ["M6", 150.064, 65.313], ["M6", 155.464, 65.313], ["M6", 160.864, 65.313],
    ["M6", 4.264, 70.713], ["M6", 9.664, 70.713], ["M6", 15.064, 70.713], ["M6", 20.464, 70.713], ["M6", 25.864, 70.713], ["M6", 31.264, 70.713],
    ["M6", 36.664, 70.713], ["M6", 42.064, 70.713], ["M6", 47.464, 70.713], ["M6", 52.864, 70.713], ["M6", 58.264, 70.713], ["M6", 63.664, 70.713],
    ["M6", 69.064, 70.713], ["M6", 74.464, 70.713], ["M6", 79.864, 70.713], ["M6", 85.264, 70.713], ["M6", 90.664, 70.713], ["M6", 96.064, 70.713],
    ["M6", 101.464, 70.713], ["M6", 106.864, 70.713], ["M6", 112.264, 70.713], ["M6", 117.664, 70.713], ["M6", 123.064, 70.713], ["M6", 128.464, 70.713],
    ["M6", 133.864, 70.713], ["M6", 139.264, 70.713], ["M6", 144.664, 70.713], ["M6", 150.064, 70.713], ["M6", 155.464, 70.713], ["M6", 160.864, 70.713],
    ["M6", 4.264, 76.113], ["M6", 9.664, 76.113], ["M6", 15.064, 76.113], ["M6", 20.464, 76.113], ["M6", 25.864, 76.113], ["M6", 31.264, 76.113],
    ["M6", 36.664, 76.113], ["M6", 42.064, 76.113], ["M6", 47.464, 76.113], ["M6", 52.864, 76.113], ["M6", 58.264, 76.113], ["M6", 63.664, 76.113],
    ["M6", 69.064, 76.113], ["M6", 74.464, 76.113], ["M6", 79.864, 76.113], ["M6", 85.264, 76.113], ["M6", 90.664, 76.113], ["M6", 96.064, 76.113],
    ["M6", 101.464, 76.113], ["M6", 106.864, 76.113], ["M6", 112.264, 76.113], ["M6", 117.664, 76.113], ["M6", 123.064, 76.113], ["M6", 128.464, 76.113],
    ["M6", 133.864, 76.113], ["M6", 139.264, 76.113], ["M6", 144.664, 76.113], ["M6", 150.064, 76.113], ["M6", 155.464, 76.113], ["M6", 160.864, 76.113],
    ["M6", 4.264, 81.513], ["M6", 9.664, 81.513], ["M6", 15.064, 81.513], ["M6", 20.464, 81.513], ["M6", 25.864, 81.513], ["M6", 31.264, 81.513],
    ["M6", 36.664, 81.513], ["M6", 42.064, 81.513], ["M6", 47.464, 81.513], ["M6", 52.864, 81.513], ["M6", 58.264, 81.513], ["M6", 63.664, 81.513],
    ["M6", 69.064, 81.513], ["M6", 74.464, 81.513], ["M6", 79.864, 81.513], ["M6", 85.264, 81.513], ["M6", 90.664, 81.513], ["M6", 96.064, 81.513],
    ["M6", 101.464, 81.513], ["M6", 106.864, 81.513], ["M6", 112.264, 81.513], ["M6", 117.664, 81.513], ["M6", 123.064, 81.513], ["M6", 128.464, 81.513],
    ["M6", 133.864, 81.513], ["M6", 139.264, 81.513], ["M6", 144.664, 81.513], ["M6", 150.064, 81.513], ["M6", 155.464, 81.513], ["M6", 160.864, 81.513],
    ["M6", 4.264, 86.913], ["M6", 9.664, 86.913], ["M6", 15.064, 86.913], ["M6", 20.464, 86.913], ["M6", 25.864, 86.913], ["M6", 31.264, 86.913],
    ["M6", 36.664, 86.913], ["M6", 42.064, 86.913], ["M6", 47.464, 86.913], ["M6", 52.864, 86.913], ["M6", 58.264, 86.913], ["M6", 63.664, 86.913],
    ["M6", 69.064, 86.913], ["M6", 74.464, 86.913], ["M6", 79.864, 86.913], ["M6", 85.264, 86.913], ["M6", 90.664, 86.913], ["M6", 96.064, 86.913],
    ["M6", 101.464, 86.913], ["M6", 106.864, 86.913], ["M6", 112.264, 86.913], ["M6", 117.664, 86.913], ["M6", 123.064, 86.913], ["M6", 128.464, 86.913],
    ["M6", 133.864, 86.913], ["M6", 139.264, 86.913], ["M6", 144.664, 86.913], ["M6", 150.064, 86.913], ["M6", 155.464, 86.913], ["M6", 160.864, 86.913],
    ["M6", 4.264, 92.313], ["M6", 9.664, 92.313], ["M6", 15.064, 92.313], ["M6", 20.464, 92.313], ["M6", 25.864, 92.313], ["M6", 31.264, 92.313],
    ["M6", 36.664, 92.313], ["M6", 42.064, 92.313], ["M6", 47.464, 92.313], ["M6", 52.864, 92.313], ["M6", 58.264, 92.313], ["M6", 63.664, 92.313],
    ["M6", 69.064, 92.313], ["M6", 74.464, 92.313], ["M6", 79.864, 92.313], ["M6", 85.264, 92.313], ["M6", 90.664, 92.313], ["M6", 96.064, 92.313],
    ["M6", 101.464, 92.313], ["M6", 106.864, 92.313], ["M6", 112.264, 92.313], ["M6", 117.664, 92.313], ["M6", 123.064, 92.313], ["M6", 128.464, 92.313],
    ["M6", 133.864, 92.313], ["M6", 139.264, 92.313], ["M6", 144.664, 92.313], ["M6", 150.064, 92.313], ["M6", 155.464, 92.313], ["M6", 160.864, 92.313],
    ["M6", 4.264, 97.713], ["M6", 9.664, 97.713], ["M6", 15.064, 97.713], ["M6", 20.464, 97.713], ["M6", 25.864, 97.713], ["M6", 31.264, 97.713],
    ["M6", 36.664, 97.713], ["M6", 42.064, 97.713], ["M6", 47.464, 97.713], ["M6", 52.864, 97.713], ["M6", 58.264, 97.713], ["M6", 63.664, 97.713],
    ["M6", 69.064, 97.713], ["M6", 74.464, 97.713], ["M6", 79.864, 97.713], ["M6", 85.264, 97.713], ["M6", 90.664, 97.713], ["M6", 96.064, 97.713],
    ["M6", 101.464, 97.713], ["M6", 106.864, 97.713], ["M6", 112.264, 97.713], ["M6", 117.664, 97.713], ["M6", 123.064, 97.713], ["M6", 128.464, 97.713],
    ["M6", 133.864, 97.713], ["M6", 139.264, 97.713], ["M6", 144.664, 97.713], ["M6", 150.064, 97.713], ["M6", 155.464, 97.713], ["M6", 160.864, 97.713],
    ["M6", 4.264, 103.113], ["M6", 9.664, 103.113], ["M6", 15.064, 103.113], ["M6", 20.464, 103.113], ["M6", 25.864, 103.113], ["M6", 31.264, 103.113],
    ["M6", 36.664, 103.113], ["M6", 42.064, 103.113], ["M6", 47.464, 103.113], ["M6", 52.864, 103.113], ["M6", 58.264, 103.113], ["M6", 63.664, 103.113],
    ["M6", 69.064, 103.113], ["M6", 74.464, 103.113], ["M6", 79.864, 103.113], ["M6", 85.264, 103.113], ["M6", 90.664, 103.113], ["M6", 96.064, 103.113],
    ["M6", 101.464, 103.113], ["M6", 106.864, 103.113], ["M6", 112.264, 103.113], ["M6", 117.664, 103.113], ["M6", 123.064, 103.113], ["M6", 128.464, 103.113],
    ["M6", 133.864, 103.113], ["M6", 139.264, 103.113], ["M6", 144.664, 103.113], ["M6", 150.064, 103.113], ["M6", 155.464, 103.113], ["M6", 160.864, 103.113],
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

# The slice on its own, reset while answers and requests are due, and
# snooped during a fill and up to two cycles after it. Inside the top, the
# slice's reset is the top's own reset register and a snoop reaches the
# slice later than that, so both are seen only here.
[[extra_bench]]
top      = "bpa_slice_tb"
files    = ["build/bench_src/tb/bpa_slice_tb.sv"]
plusargs = ["+test=reset_ports", "+test=snoop_fill_order"]

# The top's bench runs beyond the design's twelve, on the answer cycles of
# operations parked for a fill and on every backing link written and read
# back, both of which judge the slice's own logic
[[extra_bench]]
top      = "bpa_tb"
files    = ["rtl/top/bpa_cfg_decoder.v", "rtl/top/bpa_chi_rn.v", "rtl/top/bpa_desc_table.v",
            "rtl/top/bpa_dma_refill.v", "rtl/top/bpa_req_xbar.v", "rtl/top/bpa_rr_arbiter.v",
            "rtl/top/bpa_rsp_fifo.v", "rtl/top/bpa_skid.v", "rtl/top/bpa_stage_buf.v", "rtl/top/bpa_top.v",
            "sim/macros/fakeram7_64x256.v", "sim/macros/fakeram_256x64.v", "sim/macros/fakeregfile_64x64.v",
            "build/bench_src/model/bpa_ref.sv", "build/bench_src/tb/bpa_tb_pkg.sv", "build/bench_src/tb/bpa_tb_home.sv", "build/bench_src/tb/bpa_tb.sv"]
inc      = ["build/bench_src/tb"]
plusargs = ["+test=replay_timing", "+test=backing_links"]
