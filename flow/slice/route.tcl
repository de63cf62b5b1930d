# ----------------------------------------------------------------------
# route.tcl
# Slice global route, repair, detailed route on M1 to M6
# ----------------------------------------------------------------------

set clock_tree_built 1
source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The router writes the congestion report only where it finds overflow.
set congestion_report $::env(REPORT_DIR)/5_route.congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------

# A second round mends what the first one's cells and reroutes broke,
# such as a delay cell that drives a long wire.
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    global_route -start_incremental
    repair_round $setup_margin $hold_margin $hold_delay_cells
    detailed_placement
    file delete -force $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    estimate_parasitics -global_routing
    puts [format "route repair round %d: setup %.1f ps, hold %.1f ps" \
        $round [sta::worst_slack -max] [sta::worst_slack -min]]
}

# The kit's LEF has no antenna rules, so this finds nothing today; it
# stays for a rule set that has them.
if {[check_antennas -report_file $::env(REPORT_DIR)/5_route.antenna.rpt] > 0} {
    repair_antennas -jumper_only
}

report_placed_timing $::env(REPORT_DIR)/5_route.grt

# Detailed routing starts only on a global route without overflow whose
# setup and hold are nearly met, as it takes most of the run. The router
# keeps a route that overflows its reserve, and lists each gcell edge over
# the reserve in the congestion report.
set overflow 0
if {[file exists $congestion_report]} {
    set report [open $congestion_report]
    set overflow [regexp -all {violation type:} [read $report]]
    close $report
}
set setup_wns [sta::worst_slack -max]
set hold_wns  [sta::worst_slack -min]
puts [format "global route: %d gcell edges over capacity, setup %.1f ps, hold %.1f ps" \
    $overflow $setup_wns $hold_wns]
if {$overflow > $route_overflow_limit || $setup_wns < -$route_slack_limit || $hold_wns < -$route_slack_limit} {
    error "global route: not routed in detail"
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -output_drc           $::env(REPORT_DIR)/5_route.drc.rpt \
    -verbose 1 \
    {*}[route_time_limit $route_time_limit]

save_stage
