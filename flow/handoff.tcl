# ----------------------------------------------------------------------
# handoff.tcl
# Hand-off netlists and mode constraints of a routed level
# ----------------------------------------------------------------------

source flow/common/platform.tcl
set_thread_count $::env(THREADS)

read_db $::env(STAGE_INPUT)

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

if {$::env(VIEW) eq "netlists"} {
    # Every instance, taps and fill included, with its supply pins
    if {[info exists ::env(PHYSICAL_NETLIST)]} {
        write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
    }

    if {[info exists ::env(LOGIC_NETLIST)]} {
        set physical_cells [lsort -unique [lmap inst [get_cells *] {
            set master [get_property $inst ref_name]
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
            set master
        }]]
        write_verilog -remove_cells $physical_cells $::env(LOGIC_NETLIST)
    }
    exit
}

# ----------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------

# Setup at the slow corner and hold at the fast one, as in the final
# stage. A level that holds hardened blocks reads their timing views.
define_corners slow fast
foreach corner {slow fast} {
    foreach library [concat [cell_libraries $corner] $macro_libs] {
        read_liberty -corner $corner $library
    }
    foreach block_view_dir $::env(BLOCK_VIEW_DIRS) {
        read_liberty -corner $corner $block_view_dir/bpa_slice_$corner.lib
    }
}
foreach {corner spef} $::env(SPEF_FILES) {
    read_spef -corner $corner $spef
}

# The port budgets count from the mean clock arrival at the registers of
# this layout, which the sign-off command's at_mean_arrival gives. The mode
# is read on the extracted database and written out resolved, so the
# hand-off SDC needs no such procedure.
set clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(MODE_OUT)
