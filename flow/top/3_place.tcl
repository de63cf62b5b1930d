# ----------------------------------------------------------------------
# 3_place.tcl
# Global placement and repair of the top logic
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $::env(STAGE_INPUT)
read_slow_corner
set sdc [file join $flow_dir .. .. constraints bpa_top flow.sdc]
if {[info exists ::env(TOP_SDC)]} {
    set sdc $::env(TOP_SDC)
}
read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slices and SRAMs stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Timing at the slow corner before the clock tree
set report_dir $::env(REPORT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/3_place_setup.rpt
report_worst_slack -max > $report_dir/3_place_summary.rpt
report_tns >> $report_dir/3_place_summary.rpt
report_design_area >> $report_dir/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/3_place_electrical.rpt

save_stage
