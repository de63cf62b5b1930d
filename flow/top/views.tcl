# ----------------------------------------------------------------------
# views.tcl
# Top abstract and timing view of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set view $::env(VIEW)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $::env(STAGE_INPUT)
    write_abstract_lef -bloat_occupied_layers $build/bpa_top_bloated.lef
    exit
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# One corner in the session, so that the view carries that corner's delays
# alone, and the functional constraints without the drive of the inputs.
define_corners $view
foreach library [concat [cell_libraries $view] $macro_libs [list $slice_view_dir/bpa_slice_$view.lib]] {
    read_liberty -corner $view $library
}
read_db $::env(STAGE_INPUT)
read_sdc constraints/bpa_top/views.sdc
set_propagated_clock [all_clocks]
source $flow_dir/../common/rc.tcl
read_spef -corner $view $build/6_final.spef
write_corner_timing_model $view bpa_top_$view $build/bpa_top_$view.lib
