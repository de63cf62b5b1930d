# ----------------------------------------------------------------------
# load.tcl
# Kit, settings and libraries for the top stages
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../common/platform.tcl
source $flow_dir/../../tools/layout_procs.tcl
source $flow_dir/settings.tcl
source $flow_dir/outline.tcl

set build     $::env(BUILD_DIR)
set slice_dir [file join [file dirname $build] bpa_slice]
if {[info exists ::env(SLICE_BUILD_DIR)]} {
    set slice_dir $::env(SLICE_BUILD_DIR)
}

# The top's constraints for synthesis and layout, a revision's own where
# make names them
set top_sdc [file join $flow_dir .. .. constraints bpa_top flow.sdc]
if {[info exists ::env(TOP_SDC)]} {
    set top_sdc $::env(TOP_SDC)
}
set_thread_count $::env(THREADS)

# The routed slice's own views, or the early views of the placed slice
# that make names instead. Either abstract is read with its obstructions
# clipped to the outline.
set slice_lef $build/bpa_slice_top.lef
set slice_view_dir $slice_dir
if {[info exists ::env(SLICE_VIEW_DIR)]} {
    set slice_view_dir $::env(SLICE_VIEW_DIR)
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

# Setup at the slow corner and hold at the fast one, from the clock tree on
proc read_corners {} {
    global macro_libs slice_view_dir
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library [concat [cell_libraries $corner] $macro_libs] {
            read_liberty -corner $corner $library
        }
        read_liberty -corner $corner $slice_view_dir/bpa_slice_$corner.lib
    }
}

# Worst setup and hold slack at each corner, total negative slack and area
proc write_stage_summary {path} {
    set summary [open $path w]
    foreach corner {slow fast} {
        foreach delay {max min} {
            set worst ""
            foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts $summary [format "%-5s %-4s worst slack %s" $corner $delay $worst]
        }
    }
    puts $summary [format "total negative setup slack %s" [sta::total_negative_slack -max]]
    puts $summary [format "total negative hold slack  %s" [sta::total_negative_slack -min]]
    close $summary
    report_design_area
}

# Netlist without taps, for flat timing
proc write_timing_netlist {stem} {
    set taps [lsort -unique [lmap inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match TAPCELL* $master]} continue
        set master
    }]]
    write_verilog -remove_cells $taps $stem.v
}

proc save_stage {} {
    write_db  $::env(STAGE_ODB)
    write_def $::env(STAGE_DEF)
}
