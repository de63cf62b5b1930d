# ----------------------------------------------------------------------
# open.tcl
# Start of a layout stage: views, design, constraints
# ----------------------------------------------------------------------

source flow/common/platform.tcl

set level $::env(LEVEL)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

# Setup at the slow corner, hold at both
define_corners slow fast
foreach corner {slow fast} {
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
    link_design $level
}

source flow/common/rc.tcl
set_dont_use $dont_use_cells

# Behind the clock tree the clocks are propagated and the port budgets
# count from the mean clock arrival at the registers, so a stage reads the
# constraints again once its parasitics are estimated.
proc read_constraints {} {
    read_sdc constraints/$::level/flow.sdc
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
