# ----------------------------------------------------------------------
# 6_final.tcl
# Extraction, final timing, netlist and parasitics
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $::env(STAGE_INPUT)
read_corners
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
source $flow_dir/../common/rc.tcl
set report_dir $::env(REPORT_DIR)

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
write_timing_netlist $build/6_final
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

