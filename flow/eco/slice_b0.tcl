# ----------------------------------------------------------------------
# slice_b0.tcl
# Slice timing ECO for B0 on the routed A0 database
# ----------------------------------------------------------------------

set clock_tree_built 1
source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/common/reports.tcl
source flow/eco/changes.tcl
source flow/eco/spares.tcl

set build_dir $::env(BUILD_DIR)
set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# A0 parasitics at the B0 clock
# ----------------------------------------------------------------------

set start_root [file rootname $::env(STAGE_INPUT)]
foreach corner $stage_corners {
    read_spef -corner $corner ${start_root}_$corner.spef
}
read_constraints
report_placed_timing $report_dir/6_final.start

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

set start [eco_start]

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only sizes, threshold swaps, buffers and copies of gates are allowed,
# as the netlist function and the clock tree are frozen. No pin is
# swapped, no logic written anew, no buffer taken out, no tree buffer
# changed and no cell moved for shorter wires. Setup is repaired to zero
# at the slow corner, and hold to the margin for the top's flat
# timing at both corners. The hold repair would otherwise pad ends that
# already meet that margin, which put 503 buffers into a trial
# that needed none.
keep_logic_in_repair
set eco_setup_margin 0
repair_setup_in_place $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_last_gasp
unset_dont_use $hold_delay_cells
repair_hold_misses $flat_hold_gap
set_dont_use $hold_delay_cells

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# The groups take free sites of the routed layout, and the legalizer then
# moves only the new cells, the spares among them. The spare flops' clock
# pins are tied, so the clock tree and the scan chains stay as they are.
# Groups at 12.96 um (48 rows) put at least eight within the reach of a
# point inside the slice, as a patch of 30 gates needs.
set spare_pitch 12.96
set spares [add_spare_groups $spare_pitch]

set locked [eco_lock $start]
detailed_placement
eco_unlock $locked
check_placement
check_spare_groups $spares $spare_pitch $report_dir/6_final.spares.rpt $build_dir/6_final_spares.txt

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

set route_options [list \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -output_drc           $report_dir/6_final.drc.rpt \
    -verbose 1 \
    {*}[route_time_limit $route_time_limit]]
eco_route $start $route_options

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------
# Database, netlist, constraints
# ----------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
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

# The kit has one set of extraction rules, so every corner gets the same
# parasitics, each under its own name.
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

# At most 4% of the instances may be added or moved, spare cells
# included.
set change_limit_pct 4.0
set changes [eco_changes $start]
puts "eco: [eco_report $report_dir/6_final.changes.rpt $start $changes $change_limit_pct $spares]"
