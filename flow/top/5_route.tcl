# ----------------------------------------------------------------------
# 5_route.tcl
# Global route, repair, detailed route and fill
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $::env(STAGE_INPUT)
read_corners
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
source $flow_dir/../common/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------

global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $report_dir/5_route_congestion.rpt
# No repair_design here: on global routes it buffers every net into or
# over a slice against neighbours switching, which no limit asks for, and
# its 18,335 buffers overflowed the band and the channels.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_hold_missed $hold_margin
set_dont_use $hold_delay_cells
detailed_placement
global_route -congestion_iterations $route_congestion_iterations \
    -congestion_report_file $report_dir/5_route_congestion.rpt
estimate_parasitics -global_routing
write_stage_summary $report_dir/5_route_global.rpt

# ----------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------

# M1 holds cell pins only and M8 and M9 carry power, so signals and clocks
# stay on M2 to M7.
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $report_dir/5_route_drc.rpt -verbose 1
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage
