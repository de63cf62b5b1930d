# ----------------------------------------------------------------------
# slice_b1.tcl
# Slice metal-only functional ECO for B1 on the routed B0 database
# ----------------------------------------------------------------------

set clock_tree_built 1
source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/common/reports.tcl
source flow/eco/changes.tcl
source flow/eco/metal_patch.tcl
source $::env(PATCH_TCL)

set build_dir  $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)
set start_root [file rootname $::env(STAGE_INPUT)]

# ----------------------------------------------------------------------
# B0 parasitics
# ----------------------------------------------------------------------

foreach corner $stage_corners {
    read_spef -corner $corner ${start_root}_$corner.spef
}
read_constraints
report_placed_timing $report_dir/6_final.start

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

set start [eco_start]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Every cell keeps its master and place, fill included: the patch only
# connects spare cells. The new evaluation bit sits on a spare flop that
# takes its clock from the leaf net of a nearby evaluation register.
set clock_like {u_egress.eval_count[0]$_DFF_P_}
set leaf_nets {}
foreach flop $patch_flops {
    lassign $flop register spare output
    set neighbour [patch_neighbour $spare $clock_like]
    lappend leaf_nets [[[patch_iterm $neighbour CLK] getNet] getName]
}
file delete $report_dir/6_final.leaf.rpt
foreach net $leaf_nets {
    report_leaf_skew $net $report_dir/6_final.leaf.rpt B0
}

set used [apply_patch $patch_gates $patch_targets]
foreach flop $patch_flops {
    lassign $flop register spare output
    connect_spare_flop $spare $output $clock_like
    lappend used $spare
}

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

set route_options [list \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -output_drc           $report_dir/6_final.drc.rpt \
    -verbose 1 \
    {*}[route_time_limit $route_time_limit]]
eco_route $start $route_options
check_placement

# ----------------------------------------------------------------------
# Database, netlist, constraints
# ----------------------------------------------------------------------

save_stage

set physical_cells [lsort -unique [lmap inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set master
}]]
write_verilog -remove_cells $physical_cells $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $build_dir/6_final_$corner.spef
}

foreach corner $stage_corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
read_constraints

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_placed_timing $report_dir/6_final
report_clock_skew -scenes slow -digits 1 >  $report_dir/6_final.skew.rpt
report_clock_skew -scenes fast -digits 1 >> $report_dir/6_final.skew.rpt
foreach net $leaf_nets {
    report_leaf_skew $net $report_dir/6_final.leaf.rpt B1
}

# No instance may be added, removed, resized or moved.
set changes [eco_changes $start]
puts "eco: [eco_report $report_dir/6_final.changes.rpt $start $changes 0.0]"
patch_report $report_dir/6_final.patch.rpt $start $used $::env(SPARE_LIST)
write_spares_left $::env(SPARE_LIST) $used $build_dir/6_final_spares.txt
