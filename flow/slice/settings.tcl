# ----------------------------------------------------------------------
# settings.tcl
# Slice flow settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site                 asap7sc7p5t
set utilization          0.53

# Cell area from synthesis to placement: scan flops, the scan enable tree,
# repair buffers and sizing. Measured on the first full-size slice (5883 to
# 6898 um2).
set placement_growth     1.17

# Terms of the top's L outline that fix the slice's aspect: band b and
# plain channel c between slices
set band_height          24.0
set channel_width        12.0

# The outline holds whole groups of eight rows (2.16 um, also 45 M4
# tracks), and its width lies 0.216 um off a step of eight sites, so that
# a mirrored slice keeps its M5 pins on the top's tracks.
set height_step          2.16
set width_step           0.432
set width_offset         0.216
set die_step_nm          1080
set m5_pitch_nm          48

# SRAM arrangement
set macro_halo           1.08
set line_pair_channel    8.64
set backing_channel      4.32
set east_pin_corridor    4.32

# Taps
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance         25

# Pins near the northeast corner, 70% north on M5 and 30% east on M4
set pin_layer_north      M5
set pin_layer_east       M4
set pin_north_start      0.45
set pin_corner_gap       2.0
set east_ports           {fill_* refill_*}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_chains          8

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width           0.018
set m5_width             0.120
set m5_spacing           0.072
set m5_pitch             5.400
set m5_offset            0.300
set m6_width             0.288
set m6_spacing           0.096
set m6_pitch             5.400
set m6_offset            0.513

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M4-M6
set place_density        0.62
set setup_margin         50
set report_paths         20
