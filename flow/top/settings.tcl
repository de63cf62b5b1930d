# ----------------------------------------------------------------------
# settings.tcl
# Settings of the top flow by stage
# ----------------------------------------------------------------------

set site                    asap7sc7p5t
set tap_cell                TAPCELL_ASAP7_75t_L
set tap_distance            25

# Routing layers
set signal_layers           M2-M7
set clock_layers            M4-M7
set slice_top_layer         M6
set top_layer               M7

# Floorplan
set macro_halo              1.08
set slice_edge_clearance    0.048
set pin_layer_horizontal    M4
set pin_layer_vertical      M5
set notch_pin_inset         0.1

# Power grid: rails, top-logic straps, straps over the slices, die mesh
set pdn_rail_width          0.018
# The first M5 pair stands 1.5 um in, so that its via pads clear the ends
# of the configuration pins on the west edge.
set pdn_m5_width            0.12
set pdn_m5_spacing          0.072
set pdn_m5_pitch            5.4
set pdn_m5_offset           1.5
set pdn_m6_width            0.288
set pdn_m6_spacing          0.096
set pdn_m6_pitch            5.4
set pdn_m6_offset           0.513
set pdn_m7_width            0.288
set pdn_m7_spacing          0.288
set pdn_m7_pitch            5.4
set pdn_m7_offset           2.0
set pdn_m8_width            2.0
set pdn_m8_spacing          1.0
set pdn_m8_pitch            6.0
set pdn_m8_offset           4.0
set pdn_m9_width            2.0
set pdn_m9_spacing          1.0
set pdn_m9_pitch            6.0
set pdn_m9_offset           4.0
set pdn_cut_pitch_m6        0.078
set pdn_cut_pitch_m8        0.114

# Placement and repair, in the constraints' ps
set place_density           0.60
set band_density            15
set band_cap_reach          30.0
set channel_density         20
set setup_margin            20

# Hold is repaired only at the ends under its margin. The routed top must
# keep the most that flat timing read hold worse than a level timed alone
# with its neighbours' views (4 to 6 ps in release 1.0), and hold at the
# CHI input registers fell a further 7.9 ps from the global routes to the
# routed top. The ECO on the routed top keeps the first part alone. The
# delay cells are freed for hold repair alone, in every stage that
# repairs hold.
set flat_hold_gap           6
set route_hold_drift        8
set hold_margin             [expr {$flat_hold_gap + $route_hold_drift}]
set hold_delay_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set reset_delay_cell        HB4xp67_ASAP7_75t_R
set reset_delay_stages      3

# Clock tree in LVT, like the flops
set cts_root_buffer         BUFx16f_ASAP7_75t_L
set cts_buffers             {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size        24
set cts_cluster_diameter    40
set cts_max_skew            30
set cts_max_slew            50
# Port buffer from each clock pin to the clock mux
set clock_port_buffer       BUFx12f_ASAP7_75t_L
# Leaf buffer of each SRAM's clock pin, beside the pin
set cts_sram_buffer         BUFx8_ASAP7_75t_L

# Early tree of the placed slice, for its timing views only
set early_tree_root         $cts_root_buffer
set early_tree_buffers      $cts_buffers
set early_tree_cluster      24
set early_tree_diameter     40
set early_tree_max_skew     30

# Routing and fill
set route_setup_margin      10
set route_congestion_iterations 100
set filler_cells            {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_* DECAPx*_ASAP7_75t_*}

# A revision built from synthesis (C0) runs these stages with settings of
# its own, which override the ones above.
if {[info exists ::env(REVISION_SETTINGS)]} {
    source $::env(REVISION_SETTINGS)
}
