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
set stage      $::env(STAGE)

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage
write_timing_netlist $build/$stage
write_sdc $build/$stage.sdc

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
write_stage_summary $report_dir/${stage}_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/${stage}_hold.rpt
set slice_pins [get_pins u_slice*/*]
report_checks -path_delay max -corner slow -through $slice_pins -group_path_count 10 \
    > $report_dir/${stage}_slices_setup.rpt
report_checks -path_delay min -corner fast -through $slice_pins -group_path_count 10 \
    > $report_dir/${stage}_slices_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${stage}_electrical.rpt

