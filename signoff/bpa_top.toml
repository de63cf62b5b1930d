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

# Supply from the bumps: each rail's bumps stand on a 50 um grid, VSS half a
# pitch off VDD in both directions, and each 25 um pad feeds the M9 straps of
# its net under it. Written by scripts/feed_points.py --write from the
# power grid of the outline in force.
[power]
# 440 VDD and 352 VSS points under the bump pads of a 517.320 x 258.660 um die.
sources.VDD = [
    ["M9", 28.800, 12.500], ["M9", 28.800, 15.000], ["M9", 28.800, 17.500], ["M9", 28.800, 20.000], ["M9", 28.800, 22.500], ["M9", 28.800, 25.000],
    ["M9", 28.800, 27.500], ["M9", 28.800, 30.000], ["M9", 28.800, 32.500], ["M9", 28.800, 35.000], ["M9", 28.800, 37.500], ["M9", 28.800, 62.500],
    ["M9", 28.800, 65.000], ["M9", 28.800, 67.500], ["M9", 28.800, 70.000], ["M9", 28.800, 72.500], ["M9", 28.800, 75.000], ["M9", 28.800, 77.500],
    ["M9", 28.800, 80.000], ["M9", 28.800, 82.500], ["M9", 28.800, 85.000], ["M9", 28.800, 87.500], ["M9", 28.800, 112.500], ["M9", 28.800, 115.000],
    ["M9", 28.800, 117.500], ["M9", 28.800, 120.000], ["M9", 28.800, 122.500], ["M9", 28.800, 125.000], ["M9", 28.800, 127.500], ["M9", 28.800, 130.000],
    ["M9", 28.800, 132.500], ["M9", 28.800, 135.000], ["M9", 28.800, 137.500], ["M9", 28.800, 162.500], ["M9", 28.800, 165.000], ["M9", 28.800, 167.500],
    ["M9", 28.800, 170.000], ["M9", 28.800, 172.500], ["M9", 28.800, 175.000], ["M9", 28.800, 177.500], ["M9", 28.800, 180.000], ["M9", 28.800, 182.500],
    ["M9", 28.800, 185.000], ["M9", 28.800, 187.500], ["M9", 28.800, 212.500], ["M9", 28.800, 215.000], ["M9", 28.800, 217.500], ["M9", 28.800, 220.000],
    ["M9", 28.800, 222.500], ["M9", 28.800, 225.000], ["M9", 28.800, 227.500], ["M9", 28.800, 230.000], ["M9", 28.800, 232.500], ["M9", 28.800, 235.000],
    ["M9", 28.800, 237.500], ["M9", 72.000, 12.500], ["M9", 72.000, 15.000], ["M9", 72.000, 17.500], ["M9", 72.000, 20.000], ["M9", 72.000, 22.500],
    ["M9", 72.000, 25.000], ["M9", 72.000, 27.500], ["M9", 72.000, 30.000], ["M9", 72.000, 32.500], ["M9", 72.000, 35.000], ["M9", 72.000, 37.500],
    ["M9", 72.000, 62.500], ["M9", 72.000, 65.000], ["M9", 72.000, 67.500], ["M9", 72.000, 70.000], ["M9", 72.000, 72.500], ["M9", 72.000, 75.000],
    ["M9", 72.000, 77.500], ["M9", 72.000, 80.000], ["M9", 72.000, 82.500], ["M9", 72.000, 85.000], ["M9", 72.000, 87.500], ["M9", 72.000, 112.500],
    ["M9", 72.000, 115.000], ["M9", 72.000, 117.500], ["M9", 72.000, 120.000], ["M9", 72.000, 122.500], ["M9", 72.000, 125.000], ["M9", 72.000, 127.500],
    ["M9", 72.000, 130.000], ["M9", 72.000, 132.500], ["M9", 72.000, 135.000], ["M9", 72.000, 137.500], ["M9", 72.000, 162.500], ["M9", 72.000, 165.000],
    ["M9", 72.000, 167.500], ["M9", 72.000, 170.000], ["M9", 72.000, 172.500], ["M9", 72.000, 175.000], ["M9", 72.000, 177.500], ["M9", 72.000, 180.000],
    ["M9", 72.000, 182.500], ["M9", 72.000, 185.000], ["M9", 72.000, 187.500], ["M9", 72.000, 212.500], ["M9", 72.000, 215.000], ["M9", 72.000, 217.500],
    ["M9", 72.000, 220.000], ["M9", 72.000, 222.500], ["M9", 72.000, 225.000], ["M9", 72.000, 227.500], ["M9", 72.000, 230.000], ["M9", 72.000, 232.500],
    ["M9", 72.000, 235.000], ["M9", 72.000, 237.500], ["M9", 136.800, 12.500], ["M9", 136.800, 15.000], ["M9", 136.800, 17.500], ["M9", 136.800, 20.000],
    ["M9", 136.800, 22.500], ["M9", 136.800, 25.000], ["M9", 136.800, 27.500], ["M9", 136.800, 30.000], ["M9", 136.800, 32.500], ["M9", 136.800, 35.000],
    ["M9", 136.800, 37.500], ["M9", 115.200, 12.500], ["M9", 115.200, 15.000], ["M9", 115.200, 17.500], ["M9", 115.200, 20.000], ["M9", 115.200, 22.500],
    ["M9", 115.200, 25.000], ["M9", 115.200, 27.500], ["M9", 115.200, 30.000], ["M9", 115.200, 32.500], ["M9", 115.200, 35.000], ["M9", 115.200, 37.500],
    ["M9", 136.800, 62.500], ["M9", 136.800, 65.000], ["M9", 136.800, 67.500], ["M9", 136.800, 70.000], ["M9", 136.800, 72.500], ["M9", 136.800, 75.000],
    ["M9", 136.800, 77.500], ["M9", 136.800, 80.000], ["M9", 136.800, 82.500], ["M9", 136.800, 85.000], ["M9", 136.800, 87.500], ["M9", 115.200, 62.500],
    ["M9", 115.200, 65.000], ["M9", 115.200, 67.500], ["M9", 115.200, 70.000], ["M9", 115.200, 72.500], ["M9", 115.200, 75.000], ["M9", 115.200, 77.500],
    ["M9", 115.200, 80.000], ["M9", 115.200, 82.500], ["M9", 115.200, 85.000], ["M9", 115.200, 87.500], ["M9", 136.800, 112.500], ["M9", 136.800, 115.000],
    ["M9", 136.800, 117.500], ["M9", 136.800, 120.000], ["M9", 136.800, 122.500], ["M9", 136.800, 125.000], ["M9", 136.800, 127.500], ["M9", 136.800, 130.000],
    ["M9", 136.800, 132.500], ["M9", 136.800, 135.000], ["M9", 136.800, 137.500], ["M9", 115.200, 112.500], ["M9", 115.200, 115.000], ["M9", 115.200, 117.500],
    ["M9", 115.200, 120.000], ["M9", 115.200, 122.500], ["M9", 115.200, 125.000], ["M9", 115.200, 127.500], ["M9", 115.200, 130.000], ["M9", 115.200, 132.500],
    ["M9", 115.200, 135.000], ["M9", 115.200, 137.500], ["M9", 136.800, 162.500], ["M9", 136.800, 165.000], ["M9", 136.800, 167.500], ["M9", 136.800, 170.000],
    ["M9", 136.800, 172.500], ["M9", 136.800, 175.000], ["M9", 136.800, 177.500], ["M9", 136.800, 180.000], ["M9", 136.800, 182.500], ["M9", 136.800, 185.000],
    ["M9", 136.800, 187.500], ["M9", 115.200, 162.500], ["M9", 115.200, 165.000], ["M9", 115.200, 167.500], ["M9", 115.200, 170.000], ["M9", 115.200, 172.500],
    ["M9", 115.200, 175.000], ["M9", 115.200, 177.500], ["M9", 115.200, 180.000], ["M9", 115.200, 182.500], ["M9", 115.200, 185.000], ["M9", 115.200, 187.500],
    ["M9", 136.800, 212.500], ["M9", 136.800, 215.000], ["M9", 136.800, 217.500], ["M9", 136.800, 220.000], ["M9", 136.800, 222.500], ["M9", 136.800, 225.000],
    ["M9", 136.800, 227.500], ["M9", 136.800, 230.000], ["M9", 136.800, 232.500], ["M9", 136.800, 235.000], ["M9", 136.800, 237.500], ["M9", 115.200, 212.500],
    ["M9", 115.200, 215.000], ["M9", 115.200, 217.500], ["M9", 115.200, 220.000], ["M9", 115.200, 222.500], ["M9", 115.200, 225.000], ["M9", 115.200, 227.500],
    ["M9", 115.200, 230.000], ["M9", 115.200, 232.500], ["M9", 115.200, 235.000], ["M9", 115.200, 237.500], ["M9", 180.000, 12.500], ["M9", 180.000, 15.000],
    ["M9", 180.000, 17.500], ["M9", 180.000, 20.000], ["M9", 180.000, 22.500], ["M9", 180.000, 25.000], ["M9", 180.000, 27.500], ["M9", 180.000, 30.000],
    ["M9", 180.000, 32.500], ["M9", 180.000, 35.000], ["M9", 180.000, 37.500], ["M9", 180.000, 62.500], ["M9", 180.000, 65.000], ["M9", 180.000, 67.500],
    ["M9", 180.000, 70.000], ["M9", 180.000, 72.500], ["M9", 180.000, 75.000], ["M9", 180.000, 77.500], ["M9", 180.000, 80.000], ["M9", 180.000, 82.500],
    ["M9", 180.000, 85.000], ["M9", 180.000, 87.500], ["M9", 180.000, 112.500], ["M9", 180.000, 115.000], ["M9", 180.000, 117.500], ["M9", 180.000, 120.000],
    ["M9", 180.000, 122.500], ["M9", 180.000, 125.000], ["M9", 180.000, 127.500], ["M9", 180.000, 130.000], ["M9", 180.000, 132.500], ["M9", 180.000, 135.000],
    ["M9", 180.000, 137.500], ["M9", 180.000, 162.500], ["M9", 180.000, 165.000], ["M9", 180.000, 167.500], ["M9", 180.000, 170.000], ["M9", 180.000, 172.500],
    ["M9", 180.000, 175.000], ["M9", 180.000, 177.500], ["M9", 180.000, 180.000], ["M9", 180.000, 182.500], ["M9", 180.000, 185.000], ["M9", 180.000, 187.500],
    ["M9", 180.000, 212.500], ["M9", 180.000, 215.000], ["M9", 180.000, 217.500], ["M9", 180.000, 220.000], ["M9", 180.000, 222.500], ["M9", 180.000, 225.000],
    ["M9", 180.000, 227.500], ["M9", 180.000, 230.000], ["M9", 180.000, 232.500], ["M9", 180.000, 235.000], ["M9", 180.000, 237.500], ["M9", 223.200, 12.500],
    ["M9", 223.200, 15.000], ["M9", 223.200, 17.500], ["M9", 223.200, 20.000], ["M9", 223.200, 22.500], ["M9", 223.200, 25.000], ["M9", 223.200, 27.500],
    ["M9", 223.200, 30.000], ["M9", 223.200, 32.500], ["M9", 223.200, 35.000], ["M9", 223.200, 37.500], ["M9", 223.200, 62.500], ["M9", 223.200, 65.000],
    ["M9", 223.200, 67.500], ["M9", 223.200, 70.000], ["M9", 223.200, 72.500], ["M9", 223.200, 75.000], ["M9", 223.200, 77.500], ["M9", 223.200, 80.000],
    ["M9", 223.200, 82.500], ["M9", 223.200, 85.000], ["M9", 223.200, 87.500], ["M9", 223.200, 112.500], ["M9", 223.200, 115.000], ["M9", 223.200, 117.500],
    ["M9", 223.200, 120.000], ["M9", 223.200, 122.500], ["M9", 223.200, 125.000], ["M9", 223.200, 127.500], ["M9", 223.200, 130.000], ["M9", 223.200, 132.500],
    ["M9", 223.200, 135.000], ["M9", 223.200, 137.500], ["M9", 223.200, 162.500], ["M9", 223.200, 165.000], ["M9", 223.200, 167.500], ["M9", 223.200, 170.000],
    ["M9", 223.200, 172.500], ["M9", 223.200, 175.000], ["M9", 223.200, 177.500], ["M9", 223.200, 180.000], ["M9", 223.200, 182.500], ["M9", 223.200, 185.000],
    ["M9", 223.200, 187.500], ["M9", 223.200, 212.500], ["M9", 223.200, 215.000], ["M9", 223.200, 217.500], ["M9", 223.200, 220.000], ["M9", 223.200, 222.500],
    ["M9", 223.200, 225.000], ["M9", 223.200, 227.500], ["M9", 223.200, 230.000], ["M9", 223.200, 232.500], ["M9", 223.200, 235.000], ["M9", 223.200, 237.500],
    ["M9", 266.400, 12.500], ["M9", 266.400, 15.000], ["M9", 266.400, 17.500], ["M9", 266.400, 20.000], ["M9", 266.400, 22.500], ["M9", 266.400, 25.000],
    ["M9", 266.400, 27.500], ["M9", 266.400, 30.000], ["M9", 266.400, 32.500], ["M9", 266.400, 35.000], ["M9", 266.400, 37.500], ["M9", 266.400, 62.500],
    ["M9", 266.400, 65.000], ["M9", 266.400, 67.500], ["M9", 266.400, 70.000], ["M9", 266.400, 72.500], ["M9", 266.400, 75.000], ["M9", 266.400, 77.500],
    ["M9", 266.400, 80.000], ["M9", 266.400, 82.500], ["M9", 266.400, 85.000], ["M9", 266.400, 87.500], ["M9", 331.200, 12.500], ["M9", 331.200, 15.000],
    ["M9", 331.200, 17.500], ["M9", 331.200, 20.000], ["M9", 331.200, 22.500], ["M9", 331.200, 25.000], ["M9", 331.200, 27.500], ["M9", 331.200, 30.000],
    ["M9", 331.200, 32.500], ["M9", 331.200, 35.000], ["M9", 331.200, 37.500], ["M9", 331.200, 62.500], ["M9", 331.200, 65.000], ["M9", 331.200, 67.500],
    ["M9", 331.200, 70.000], ["M9", 331.200, 72.500], ["M9", 331.200, 75.000], ["M9", 331.200, 77.500], ["M9", 331.200, 80.000], ["M9", 331.200, 82.500],
    ["M9", 331.200, 85.000], ["M9", 331.200, 87.500], ["M9", 374.400, 12.500], ["M9", 374.400, 15.000], ["M9", 374.400, 17.500], ["M9", 374.400, 20.000],
    ["M9", 374.400, 22.500], ["M9", 374.400, 25.000], ["M9", 374.400, 27.500], ["M9", 374.400, 30.000], ["M9", 374.400, 32.500], ["M9", 374.400, 35.000],
    ["M9", 374.400, 37.500], ["M9", 374.400, 62.500], ["M9", 374.400, 65.000], ["M9", 374.400, 67.500], ["M9", 374.400, 70.000], ["M9", 374.400, 72.500],
    ["M9", 374.400, 75.000], ["M9", 374.400, 77.500], ["M9", 374.400, 80.000], ["M9", 374.400, 82.500], ["M9", 374.400, 85.000], ["M9", 374.400, 87.500],
    ["M9", 417.600, 12.500], ["M9", 417.600, 15.000], ["M9", 417.600, 17.500], ["M9", 417.600, 20.000], ["M9", 417.600, 22.500], ["M9", 417.600, 25.000],
    ["M9", 417.600, 27.500], ["M9", 417.600, 30.000], ["M9", 417.600, 32.500], ["M9", 417.600, 35.000], ["M9", 417.600, 37.500], ["M9", 417.600, 62.500],
    ["M9", 417.600, 65.000], ["M9", 417.600, 67.500], ["M9", 417.600, 70.000], ["M9", 417.600, 72.500], ["M9", 417.600, 75.000], ["M9", 417.600, 77.500],
    ["M9", 417.600, 80.000], ["M9", 417.600, 82.500], ["M9", 417.600, 85.000], ["M9", 417.600, 87.500], ["M9", 482.400, 12.500], ["M9", 482.400, 15.000],
    ["M9", 482.400, 17.500], ["M9", 482.400, 20.000], ["M9", 482.400, 22.500], ["M9", 482.400, 25.000], ["M9", 482.400, 27.500], ["M9", 482.400, 30.000],
    ["M9", 482.400, 32.500], ["M9", 482.400, 35.000], ["M9", 482.400, 37.500], ["M9", 482.400, 62.500], ["M9", 482.400, 65.000], ["M9", 482.400, 67.500],
    ["M9", 482.400, 70.000], ["M9", 482.400, 72.500], ["M9", 482.400, 75.000], ["M9", 482.400, 77.500], ["M9", 482.400, 80.000], ["M9", 482.400, 82.500],
    ["M9", 482.400, 85.000], ["M9", 482.400, 87.500],
]
sources.VSS = [
    ["M9", 47.200, 37.500], ["M9", 47.200, 40.000], ["M9", 47.200, 42.500], ["M9", 47.200, 45.000], ["M9", 47.200, 47.500], ["M9", 47.200, 50.000],
    ["M9", 47.200, 52.500], ["M9", 47.200, 55.000], ["M9", 47.200, 57.500], ["M9", 47.200, 60.000], ["M9", 47.200, 62.500], ["M9", 47.200, 87.500],
    ["M9", 47.200, 90.000], ["M9", 47.200, 92.500], ["M9", 47.200, 95.000], ["M9", 47.200, 97.500], ["M9", 47.200, 100.000], ["M9", 47.200, 102.500],
    ["M9", 47.200, 105.000], ["M9", 47.200, 107.500], ["M9", 47.200, 110.000], ["M9", 47.200, 112.500], ["M9", 47.200, 137.500], ["M9", 47.200, 140.000],
    ["M9", 47.200, 142.500], ["M9", 47.200, 145.000], ["M9", 47.200, 147.500], ["M9", 47.200, 150.000], ["M9", 47.200, 152.500], ["M9", 47.200, 155.000],
    ["M9", 47.200, 157.500], ["M9", 47.200, 160.000], ["M9", 47.200, 162.500], ["M9", 47.200, 187.500], ["M9", 47.200, 190.000], ["M9", 47.200, 192.500],
    ["M9", 47.200, 195.000], ["M9", 47.200, 197.500], ["M9", 47.200, 200.000], ["M9", 47.200, 202.500], ["M9", 47.200, 205.000], ["M9", 47.200, 207.500],
    ["M9", 47.200, 210.000], ["M9", 47.200, 212.500], ["M9", 112.000, 37.500], ["M9", 112.000, 40.000], ["M9", 112.000, 42.500], ["M9", 112.000, 45.000],
    ["M9", 112.000, 47.500], ["M9", 112.000, 50.000], ["M9", 112.000, 52.500], ["M9", 112.000, 55.000], ["M9", 112.000, 57.500], ["M9", 112.000, 60.000],
    ["M9", 112.000, 62.500], ["M9", 90.400, 37.500], ["M9", 90.400, 40.000], ["M9", 90.400, 42.500], ["M9", 90.400, 45.000], ["M9", 90.400, 47.500],
    ["M9", 90.400, 50.000], ["M9", 90.400, 52.500], ["M9", 90.400, 55.000], ["M9", 90.400, 57.500], ["M9", 90.400, 60.000], ["M9", 90.400, 62.500],
    ["M9", 112.000, 87.500], ["M9", 112.000, 90.000], ["M9", 112.000, 92.500], ["M9", 112.000, 95.000], ["M9", 112.000, 97.500], ["M9", 112.000, 100.000],
    ["M9", 112.000, 102.500], ["M9", 112.000, 105.000], ["M9", 112.000, 107.500], ["M9", 112.000, 110.000], ["M9", 112.000, 112.500], ["M9", 90.400, 87.500],
    ["M9", 90.400, 90.000], ["M9", 90.400, 92.500], ["M9", 90.400, 95.000], ["M9", 90.400, 97.500], ["M9", 90.400, 100.000], ["M9", 90.400, 102.500],
    ["M9", 90.400, 105.000], ["M9", 90.400, 107.500], ["M9", 90.400, 110.000], ["M9", 90.400, 112.500], ["M9", 112.000, 137.500], ["M9", 112.000, 140.000],
    ["M9", 112.000, 142.500], ["M9", 112.000, 145.000], ["M9", 112.000, 147.500], ["M9", 112.000, 150.000], ["M9", 112.000, 152.500], ["M9", 112.000, 155.000],
    ["M9", 112.000, 157.500], ["M9", 112.000, 160.000], ["M9", 112.000, 162.500], ["M9", 90.400, 137.500], ["M9", 90.400, 140.000], ["M9", 90.400, 142.500],
    ["M9", 90.400, 145.000], ["M9", 90.400, 147.500], ["M9", 90.400, 150.000], ["M9", 90.400, 152.500], ["M9", 90.400, 155.000], ["M9", 90.400, 157.500],
    ["M9", 90.400, 160.000], ["M9", 90.400, 162.500], ["M9", 112.000, 187.500], ["M9", 112.000, 190.000], ["M9", 112.000, 192.500], ["M9", 112.000, 195.000],
    ["M9", 112.000, 197.500], ["M9", 112.000, 200.000], ["M9", 112.000, 202.500], ["M9", 112.000, 205.000], ["M9", 112.000, 207.500], ["M9", 112.000, 210.000],
    ["M9", 112.000, 212.500], ["M9", 90.400, 187.500], ["M9", 90.400, 190.000], ["M9", 90.400, 192.500], ["M9", 90.400, 195.000], ["M9", 90.400, 197.500],
    ["M9", 90.400, 200.000], ["M9", 90.400, 202.500], ["M9", 90.400, 205.000], ["M9", 90.400, 207.500], ["M9", 90.400, 210.000], ["M9", 90.400, 212.500],
    ["M9", 155.200, 37.500], ["M9", 155.200, 40.000], ["M9", 155.200, 42.500], ["M9", 155.200, 45.000], ["M9", 155.200, 47.500], ["M9", 155.200, 50.000],
    ["M9", 155.200, 52.500], ["M9", 155.200, 55.000], ["M9", 155.200, 57.500], ["M9", 155.200, 60.000], ["M9", 155.200, 62.500], ["M9", 155.200, 87.500],
    ["M9", 155.200, 90.000], ["M9", 155.200, 92.500], ["M9", 155.200, 95.000], ["M9", 155.200, 97.500], ["M9", 155.200, 100.000], ["M9", 155.200, 102.500],
    ["M9", 155.200, 105.000], ["M9", 155.200, 107.500], ["M9", 155.200, 110.000], ["M9", 155.200, 112.500], ["M9", 155.200, 137.500], ["M9", 155.200, 140.000],
    ["M9", 155.200, 142.500], ["M9", 155.200, 145.000], ["M9", 155.200, 147.500], ["M9", 155.200, 150.000], ["M9", 155.200, 152.500], ["M9", 155.200, 155.000],
    ["M9", 155.200, 157.500], ["M9", 155.200, 160.000], ["M9", 155.200, 162.500], ["M9", 155.200, 187.500], ["M9", 155.200, 190.000], ["M9", 155.200, 192.500],
    ["M9", 155.200, 195.000], ["M9", 155.200, 197.500], ["M9", 155.200, 200.000], ["M9", 155.200, 202.500], ["M9", 155.200, 205.000], ["M9", 155.200, 207.500],
    ["M9", 155.200, 210.000], ["M9", 155.200, 212.500], ["M9", 198.400, 37.500], ["M9", 198.400, 40.000], ["M9", 198.400, 42.500], ["M9", 198.400, 45.000],
    ["M9", 198.400, 47.500], ["M9", 198.400, 50.000], ["M9", 198.400, 52.500], ["M9", 198.400, 55.000], ["M9", 198.400, 57.500], ["M9", 198.400, 60.000],
    ["M9", 198.400, 62.500], ["M9", 198.400, 87.500], ["M9", 198.400, 90.000], ["M9", 198.400, 92.500], ["M9", 198.400, 95.000], ["M9", 198.400, 97.500],
    ["M9", 198.400, 100.000], ["M9", 198.400, 102.500], ["M9", 198.400, 105.000], ["M9", 198.400, 107.500], ["M9", 198.400, 110.000], ["M9", 198.400, 112.500],
    ["M9", 198.400, 137.500], ["M9", 198.400, 140.000], ["M9", 198.400, 142.500], ["M9", 198.400, 145.000], ["M9", 198.400, 147.500], ["M9", 198.400, 150.000],
    ["M9", 198.400, 152.500], ["M9", 198.400, 155.000], ["M9", 198.400, 157.500], ["M9", 198.400, 160.000], ["M9", 198.400, 162.500], ["M9", 198.400, 187.500],
    ["M9", 198.400, 190.000], ["M9", 198.400, 192.500], ["M9", 198.400, 195.000], ["M9", 198.400, 197.500], ["M9", 198.400, 200.000], ["M9", 198.400, 202.500],
    ["M9", 198.400, 205.000], ["M9", 198.400, 207.500], ["M9", 198.400, 210.000], ["M9", 198.400, 212.500], ["M9", 241.600, 37.500], ["M9", 241.600, 40.000],
    ["M9", 241.600, 42.500], ["M9", 241.600, 45.000], ["M9", 241.600, 47.500], ["M9", 241.600, 50.000], ["M9", 241.600, 52.500], ["M9", 241.600, 55.000],
    ["M9", 241.600, 57.500], ["M9", 241.600, 60.000], ["M9", 241.600, 62.500], ["M9", 241.600, 87.500], ["M9", 241.600, 90.000], ["M9", 241.600, 92.500],
    ["M9", 241.600, 95.000], ["M9", 241.600, 97.500], ["M9", 241.600, 100.000], ["M9", 241.600, 102.500], ["M9", 241.600, 105.000], ["M9", 241.600, 107.500],
    ["M9", 241.600, 110.000], ["M9", 241.600, 112.500], ["M9", 306.400, 37.500], ["M9", 306.400, 40.000], ["M9", 306.400, 42.500], ["M9", 306.400, 45.000],
    ["M9", 306.400, 47.500], ["M9", 306.400, 50.000], ["M9", 306.400, 52.500], ["M9", 306.400, 55.000], ["M9", 306.400, 57.500], ["M9", 306.400, 60.000],
    ["M9", 306.400, 62.500], ["M9", 306.400, 87.500], ["M9", 306.400, 90.000], ["M9", 306.400, 92.500], ["M9", 306.400, 95.000], ["M9", 306.400, 97.500],
    ["M9", 306.400, 100.000], ["M9", 306.400, 102.500], ["M9", 306.400, 105.000], ["M9", 306.400, 107.500], ["M9", 306.400, 110.000], ["M9", 306.400, 112.500],
    ["M9", 349.600, 37.500], ["M9", 349.600, 40.000], ["M9", 349.600, 42.500], ["M9", 349.600, 45.000], ["M9", 349.600, 47.500], ["M9", 349.600, 50.000],
    ["M9", 349.600, 52.500], ["M9", 349.600, 55.000], ["M9", 349.600, 57.500], ["M9", 349.600, 60.000], ["M9", 349.600, 62.500], ["M9", 349.600, 87.500],
    ["M9", 349.600, 90.000], ["M9", 349.600, 92.500], ["M9", 349.600, 95.000], ["M9", 349.600, 97.500], ["M9", 349.600, 100.000], ["M9", 349.600, 102.500],
    ["M9", 349.600, 105.000], ["M9", 349.600, 107.500], ["M9", 349.600, 110.000], ["M9", 349.600, 112.500], ["M9", 392.800, 37.500], ["M9", 392.800, 40.000],
    ["M9", 392.800, 42.500], ["M9", 392.800, 45.000], ["M9", 392.800, 47.500], ["M9", 392.800, 50.000], ["M9", 392.800, 52.500], ["M9", 392.800, 55.000],
    ["M9", 392.800, 57.500], ["M9", 392.800, 60.000], ["M9", 392.800, 62.500], ["M9", 392.800, 87.500], ["M9", 392.800, 90.000], ["M9", 392.800, 92.500],
    ["M9", 392.800, 95.000], ["M9", 392.800, 97.500], ["M9", 392.800, 100.000], ["M9", 392.800, 102.500], ["M9", 392.800, 105.000], ["M9", 392.800, 107.500],
    ["M9", 392.800, 110.000], ["M9", 392.800, 112.500], ["M9", 457.600, 37.500], ["M9", 457.600, 40.000], ["M9", 457.600, 42.500], ["M9", 457.600, 45.000],
    ["M9", 457.600, 47.500], ["M9", 457.600, 50.000], ["M9", 457.600, 52.500], ["M9", 457.600, 55.000], ["M9", 457.600, 57.500], ["M9", 457.600, 60.000],
    ["M9", 457.600, 62.500], ["M9", 457.600, 87.500], ["M9", 457.600, 90.000], ["M9", 457.600, 92.500], ["M9", 457.600, 95.000], ["M9", 457.600, 97.500],
    ["M9", 457.600, 100.000], ["M9", 457.600, 102.500], ["M9", 457.600, 105.000], ["M9", 457.600, 107.500], ["M9", 457.600, 110.000], ["M9", 457.600, 112.500],
    ["M9", 500.800, 37.500], ["M9", 500.800, 40.000], ["M9", 500.800, 42.500], ["M9", 500.800, 45.000], ["M9", 500.800, 47.500], ["M9", 500.800, 50.000],
    ["M9", 500.800, 52.500], ["M9", 500.800, 55.000], ["M9", 500.800, 57.500], ["M9", 500.800, 60.000], ["M9", 500.800, 62.500], ["M9", 500.800, 87.500],
    ["M9", 500.800, 90.000], ["M9", 500.800, 92.500], ["M9", 500.800, 95.000], ["M9", 500.800, 97.500], ["M9", 500.800, 100.000], ["M9", 500.800, 102.500],
    ["M9", 500.800, 105.000], ["M9", 500.800, 107.500], ["M9", 500.800, 110.000], ["M9", 500.800, 112.500],
]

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

# Reset
# In the functional mode rst_n asserts the synchronizer at once and is
# released through its two stages. The registers that take the
# synchronizer's output see the assertion a cycle later through the
# stages' clear, which is asynchronous at their data input; the release
# reaches them only from the last stage.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage_first", "u_reset_sync.stage_last"]
modes  = ["func"]
reason = "reset synchronizer, asynchronous assertion and release through two stages"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["core_rst_n", "slice_rst_n"]
modes  = ["func"]
reason = "assertion through the synchronizer's clear, held for many cycles; release from its last stage only"

# CHI fields the node never needs
[[allow]]
what   = "unread_input"
names  = ["chi_rxsnp_flit[8]", "chi_rxsnp_flit[9]", "chi_rxsnp_flit[10]", "chi_rxsnp_flit[11]", "chi_rxsnp_flit[12]"]
reason = "every snoop opcode is answered as SnpUnique, so the opcode is not decoded"

[[allow]]
what   = "unread_input"
names  = ["chi_rxrsp_flit[13]", "chi_rxrsp_flit[14]", "chi_rxrsp_flit[15]"]
reason = "the only response received is CompDBIDResp, whose Resp field carries nothing for a WriteBackFull"

[[allow]]
what   = "unread_input"
names  = ["chi_rxdat_flit[23]"]
reason = "DataID is 0 or 2 for 256-bit data beats, so its low bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["chi_rxsactive"]
reason = "the home node's activity hint is not needed, since the node keeps its own link up while it has work"
