# ----------------------------------------------------------------------
# top_b0_views.tcl
# B0 and B1 top abstract and timing view of one corner
# ----------------------------------------------------------------------

source flow/top/load.tcl

# The A0 views script names the A0 constraints. It stays as it is, since
# it belongs to the frozen A0 build, so this copy differs from it only in
# the constraints and the slice's views. REVISION (b0 by default) names
# the revision whose constraints and slice views are read.
set revision b0
if {[info exists ::env(REVISION)]} {
    set revision $::env(REVISION)
}
set slice_view_dir [file join [file dirname $build] bpa_slice_$revision]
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

# As the A0 views: one corner in the session, the functional constraints
# without the drive of the inputs, here at the B0 clock.
define_corners $view
foreach library [concat [cell_libraries $view] $macro_libs [list $slice_view_dir/bpa_slice_$view.lib]] {
    read_liberty -corner $view $library
}
read_db $::env(STAGE_INPUT)
read_sdc constraints/bpa_top_$revision/views.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef -corner $view $build/6_final.spef
write_corner_timing_model $view bpa_top_$view $build/bpa_top_$view.lib
