# ----------------------------------------------------------------------
# top_b0.tcl
# Top timing ECO for B0 on the routed A0 database
# ----------------------------------------------------------------------

source flow/top/load.tcl
source flow/eco/changes.tcl
source flow/eco/spares.tcl

# The B0 slice's views stand beside the A0 slice's
set slice_view_dir [file join [file dirname $build] bpa_slice_b0]
set report_dir $::env(REPORT_DIR)

# Netlist without taps and fill, for the proof against the start
proc write_logic_netlist {path} {
    set physical_cells [lsort -unique [lmap inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set master
    }]]
    write_verilog -remove_cells $physical_cells $path
}

# ----------------------------------------------------------------------
# A0 parasitics at the B0 clock
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
read_corners
set ::clock_tree_built 1
read_sdc constraints/bpa_top_b0/flow.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_cells

read_spef [file rootname $::env(STAGE_INPUT)].spef
write_stage_summary $report_dir/6_final_start.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/6_final_start_setup.rpt

# ----------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------

set start [eco_start]
write_logic_netlist $build/6_start_logic.v

set_routing_layers -signal $signal_layers -clock $clock_layers
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only sizes, threshold swaps, buffers and copies of gates are allowed,
# as in the slice's ECO. Setup is repaired to zero at the slow corner and
# hold to the margin for flat timing, only at ends that miss it.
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
# Groups at 17.28 um (64 rows), the finest pitch that keeps the top's
# spare cells within 2% of its cells, put four or five within the reach
# of a point.
set spare_pitch 17.28
set spares [add_spare_groups $spare_pitch]

set locked [eco_lock $start]
detailed_placement
eco_unlock $locked
check_placement
check_spare_groups $spares $spare_pitch $report_dir/6_final.spares.rpt $build/6_final_spares.txt

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

set route_options [list \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -output_drc           $report_dir/6_final.drc.rpt \
    -verbose 1]
eco_route $start $route_options

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ----------------------------------------------------------------------
# Database, netlists, constraints
# ----------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
save_stage
write_timing_netlist $build/6_final
write_logic_netlist $build/6_final_logic.v
write_sdc $build/6_final.sdc

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

write_stage_summary $report_dir/6_final_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/6_final_hold.rpt
set slice_pins [get_pins u_slice*/*]
report_checks -path_delay max -corner slow -through $slice_pins -group_path_count 10 \
    > $report_dir/6_final_slices_setup.rpt
report_checks -path_delay min -corner fast -through $slice_pins -group_path_count 10 \
    > $report_dir/6_final_slices_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_electrical.rpt

# At most 4% of the instances may be added or moved, spare cells
# included.
set change_limit_pct 4.0
set changes [eco_changes $start]
puts "eco: [eco_report $report_dir/6_final.changes.rpt $start $changes $change_limit_pct $spares]"
