# ----------------------------------------------------------------------
# settings.tcl
# Slice flow settings by stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set site                 asap7sc7p5t
set utilization          0.53

# Cell area from synthesis to placement (scan flops, the scan enable tree,
# port and repair buffers, sizing) and from synthesis to the routed slice
# (the clock tree and the hold buffers on top). Run S5 placed at 54.4% and
# routed at 58.8% in an outline sized for 53% at a growth of 1.17. The 53%
# of the specification counts the hold buffers and the growth to routing,
# so the outline is sized with the growth to routing.
set placement_growth     1.20
set routed_growth        1.30

# The outline was frozen with the RTL. Later RTL changes keep it, and the
# outline derived from the netlist is only reported beside it.
set frozen_outline       {164.808 103.68}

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

# Stacked SRAMs keep a gap of two M4 tracks, as their M4 shapes reach the
# shared edge and break spacing where they abut; the upper one's pins stay
# on the M4 tracks.
set sram_stack_gap       0.096

# Taps
set tap_cell             TAPCELL_ASAP7_75t_L
set tap_distance         25

# Pins near the northeast corner, 70% north on M5 and 30% east on M4
set pin_layer_north      M5
set pin_layer_east       M4
set pin_north_start      0.45
set pin_corner_gap       2.0
set east_ports           {fill_* refill_*}

# Pins on neighbouring tracks put their vias on neighbouring tracks too,
# which breaks cut spacing where the router climbs to M6 at the edge.
set pin_spacing_tracks   2
set pin_strap_clearance  0.2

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
set sram_m5_pitch        1.080
set sram_m5_width        0.216
set sram_m5_offset       0.540

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set signal_layers        M2-M6
set clock_layers         M4-M6
set place_density        0.62
set setup_margin         50
set report_paths         20

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# LVT buffers throughout, like the flops. The root drives the long trunk
# from the pin corner across the slice.
set cts_root_buffer      BUFx16f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     24
set cts_cluster_diameter 40
set cts_max_skew         30
set cts_max_slew         50
set cts_sram_buffer      BUFx4_ASAP7_75t_L
set cts_sram_advance     {fakeregfile_64x64 2 fakeram_256x64 0}

# Timing repair after the tree, at both corners. Hold is repaired only at
# the ends under its margin. The routed slice must keep the most that the
# top's flat timing read its hold worse than the slice timed alone (4 to
# 6 ps in release 1.0), and hold at the worst ends fell a further 2.6 ps
# from the global routes to the routed slice. The ECO on the routed slice
# keeps the first part alone.
set flat_hold_gap        6
set route_hold_drift     3
set hold_margin          [expr {$flat_hold_gap + $route_hold_drift}]
set hold_delay_cells     {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# Signal wires on M2 to M6 with M1 for pin access; M7 and above belong to
# the top. Over the SRAMs, whose obstructions cover M1 to M4, M6 is the
# only horizontal layer, and the fill data from the east pins crosses the
# east line group on it. There are no pins to reach over an SRAM and the
# straps already take their own tracks, so M6 keeps no reserve.
set route_adjustments    {M2-M5 0.25 M6 0.00}
set route_bottom_layer   M2
set route_top_layer      M6
set route_slack_limit    20
set route_repair_rounds  2

# The congestion report counts gcell edges over the reserve above; a few
# such edges, each with free tracks left, are left to the detailed router.
set route_overflow_limit 20
set route_time_limit     3600

# ----------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------

# Plain fillers alone, of each flavour so that every gap keeps its
# neighbours' implant: the decap cells carry M1 shapes that could touch the
# routed wires in the gaps.
set fill_cells           {}
foreach vt $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------

# A revision built from synthesis (C0) runs these stages with settings of
# its own, which override the ones above.
if {[info exists ::env(REVISION_SETTINGS)]} {
    source $::env(REVISION_SETTINGS)
}
