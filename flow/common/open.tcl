# ----------------------------------------------------------------------
# open.tcl
# Start of a layout stage: views, design, constraints
# ----------------------------------------------------------------------

source flow/common/platform.tcl
source tools/layout_procs.tcl

set level $::env(LEVEL)

# A revision's level (bpa_slice_c0) builds the module of its level
set design_top $level
if {[info exists ::env(DESIGN_TOP)]} {
    set design_top $::env(DESIGN_TOP)
}
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Setup at the slow corner, hold at both; a view of one corner is written
# in a session with that corner alone.
set stage_corners {slow fast}
if {[info exists ::env(STAGE_CORNERS)]} {
    set stage_corners $::env(STAGE_CORNERS)
}
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach library [concat [cell_libraries $corner] $macro_libs] {
        read_liberty -corner $corner $library
    }
}

# ----------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_verilog $::env(STAGE_INPUT)
    link_design $design_top
}

source flow/common/rc.tcl
set_dont_use $dont_use_cells

# Behind the clock tree the clocks are propagated and the port budgets
# count from the mean clock arrival at the registers, so a stage reads the
# constraints again once its parasitics are estimated.
set stage_sdc constraints/$level/flow.sdc
if {[info exists ::env(STAGE_SDC)]} {
    set stage_sdc $::env(STAGE_SDC)
}

proc read_constraints {} {
    read_sdc $::stage_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}

read_constraints

# ----------------------------------------------------------------------
# Saving a stage
# ----------------------------------------------------------------------

proc save_stage {} {
    write_db  $::env(STAGE_ODB)
    write_def $::env(STAGE_DEF)
}
