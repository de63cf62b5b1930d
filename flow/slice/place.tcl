# ----------------------------------------------------------------------
# place.tcl
# Slice placement, scan chains, repair and timing report
# ----------------------------------------------------------------------

source flow/common/open.tcl
source flow/eco/spares.tcl
source flow/slice/settings.tcl
source flow/common/scan_stitch.tcl
source flow/common/reports.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Chains are stitched by location once the flops have their places, then
# the placement is refined with the new nets.
stitch_scan_chains $scan_chains scan_in scan_out
global_placement -incremental -timing_driven -density $place_density

# ----------------------------------------------------------------------
# Repair and detailed placement
# ----------------------------------------------------------------------

# Every port gets a buffer of its own, so that no port meets logic
# directly and the timing views see one cell at each pin.
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# A revision that keeps room for later metal fixes sets spare_pitch. Its
# groups take free sites of the legal placement, ahead of the clock tree,
# and their tie nets are left alone by the repairs that follow.
if {[info exists spare_pitch]} {
    set spares [add_spare_groups $spare_pitch]
    global_connect
    set_dont_touch [get_nets spare_*_tielo]
    check_placement
    check_spare_groups $spares $spare_pitch $::env(REPORT_DIR)/3_place.spares.rpt $::env(BUILD_DIR)/spares.txt
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_placed_timing $::env(REPORT_DIR)/3_place
save_stage

# Netlist for the equivalence check, without the taps
set taps [lsort -unique [lmap inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match TAPCELL* $master]} continue
    set master
}]]
write_verilog -remove_cells $taps $::env(BUILD_DIR)/3_place.v
