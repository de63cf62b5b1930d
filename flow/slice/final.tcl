# ----------------------------------------------------------------------
# final.tcl
# Slice fill, supplies, final netlist, parasitics, reports
# ----------------------------------------------------------------------

set clock_tree_built 1
source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/common/reports.tcl

set build_dir $::env(BUILD_DIR)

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

foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
read_constraints

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

report_placed_timing $::env(REPORT_DIR)/6_final
report_clock_skew -scenes slow -digits 1 >  $::env(REPORT_DIR)/6_final.skew.rpt
report_clock_skew -scenes fast -digits 1 >> $::env(REPORT_DIR)/6_final.skew.rpt
