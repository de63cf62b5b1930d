# ----------------------------------------------------------------------
# load.tcl
# Kit, settings and libraries for the top stages
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/settings.tcl
source $flow_dir/outline.tcl

set build     $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build] bpa_slice]
set_thread_count $::env(THREADS)

# The slice flow's own views win; until it writes them, the top uses the
# abstract and timing views that it makes itself from the placed slice.
set slice_lef $build/bpa_slice.lef
if {[file exists $slice_dir/bpa_slice.lef]} {
    set slice_lef $slice_dir/bpa_slice.lef
}
set slice_view_dir $build/slice_views
if {[file exists $slice_dir/bpa_slice_slow.lib]} {
    set slice_view_dir $slice_dir
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc read_slow_corner {} {
    global macro_libs slice_view_dir
    foreach library [concat [cell_libraries slow] $macro_libs] {
        read_liberty $library
    }
    if {[file exists $slice_view_dir/bpa_slice_slow.lib]} {
        read_liberty $slice_view_dir/bpa_slice_slow.lib
    }
}

proc save_stage {} {
    write_db  $::env(STAGE_ODB)
    write_def $::env(STAGE_DEF)
}
