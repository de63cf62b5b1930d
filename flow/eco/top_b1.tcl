# ----------------------------------------------------------------------
# top_b1.tcl
# Top metal-only functional ECO for B1 on the routed B0 database
# ----------------------------------------------------------------------

source flow/top/load.tcl
source flow/eco/changes.tcl
source flow/eco/metal_patch.tcl
source $::env(PATCH_TCL)

# The B1 slice's views stand beside the A0 slice's
set slice_view_dir [file join [file dirname $build] bpa_slice_b1]
set report_dir $::env(REPORT_DIR)

# Netlist without taps and fill, for the proof against the reference
proc write_logic_netlist {path} {
    set physical_cells [lsort -unique [lmap inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set master
    }]]
    write_verilog -remove_cells $physical_cells $path
}

# ----------------------------------------------------------------------
# B0 parasitics
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
read_corners
set ::clock_tree_built 1
read_sdc constraints/bpa_top_b1/flow.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_cells

read_spef [file rootname $::env(STAGE_INPUT)].spef
write_stage_summary $report_dir/6_final_start.rpt

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

set start [eco_start]

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Every cell keeps its master and place, fill included: the patch only
# connects spare cells.
set used [apply_patch $patch_gates $patch_targets]
foreach flop $patch_flops {
    error "the top's patch has no register of its own"
}

# ----------------------------------------------------------------------
# Route of the changed nets
# ----------------------------------------------------------------------

set route_options [list \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -output_drc           $report_dir/6_final.drc.rpt \
    -verbose 1]
eco_route $start $route_options
check_placement

# ----------------------------------------------------------------------
# Database, netlists, constraints
# ----------------------------------------------------------------------

save_stage
write_timing_netlist $build/6_final
write_logic_netlist $build/6_final_logic.v
write_sdc $build/6_final.sdc

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

write_stage_summary $report_dir/6_final_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_electrical.rpt

# No instance may be added, removed, resized or moved.
set changes [eco_changes $start]
puts "eco: [eco_report $report_dir/6_final.changes.rpt $start $changes 0.0]"
patch_report $report_dir/6_final.patch.rpt $start $used $::env(SPARE_LIST)
write_spares_left $::env(SPARE_LIST) $used $build/6_final_spares.txt
