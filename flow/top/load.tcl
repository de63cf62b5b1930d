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
set slice_lef $build/bpa_slice.lef
set_thread_count $::env(THREADS)

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# The slice is timed by its own view once the slice flow has written it
proc read_slow_corner {} {
    global macro_libs slice_dir
    foreach library [concat [cell_libraries slow] $macro_libs] {
        read_liberty $library
    }
    if {[file exists $slice_dir/bpa_slice_slow.lib]} {
        read_liberty $slice_dir/bpa_slice_slow.lib
    }
}

proc save_stage {} {
    write_db  $::env(STAGE_ODB)
    write_def $::env(STAGE_DEF)
}
