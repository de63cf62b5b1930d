# ----------------------------------------------------------------------
# slice_views.tcl
# Early slice timing view and parasitics, one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output.
foreach library [concat [cell_libraries $corner] $macro_libs] {
    read_liberty $library
}

# The placed slice has no clock tree, so its clock pin would carry the
# whole clock net (2.5 pF, a 3 ns pulse width limit) and no insertion
# delay. The slow session gives it an early tree of its own, which the
# other corners read back, so that every view has the same tree.
set tree_db $view_dir/bpa_slice_tree.odb
if {$corner eq "slow"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_db $tree_db
}

# ----------------------------------------------------------------------
# Constraints without the driving cell
# ----------------------------------------------------------------------

# The model would count the driving cell of the clock port into every arc
# (about 25 ps), which the top's own buffer then adds again. The slice's
# flow SDC is copied with its sourced files inlined and those lines left
# out.
proc inline_sdc {path} {
    set text ""
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            append text [inline_sdc $inner]
        } elseif {![regexp {^\s*set_driving_cell\s} $line]} {
            append text $line "\n"
        }
    }
    close $file
    return $text
}
set view_sdc $view_dir/bpa_slice_view.sdc
set file [open $view_sdc w]
puts $file [inline_sdc constraints/bpa_slice/flow.sdc]
close $file
read_sdc $view_sdc
source $flow_dir/../common/rc.tcl
set_dont_use $dont_use_cells

if {$corner eq "slow"} {
    clock_tree_synthesis \
        -root_buf                     $early_tree_root \
        -buf_list                     $early_tree_buffers \
        -sink_clustering_size         $early_tree_cluster \
        -sink_clustering_max_diameter $early_tree_diameter \
        {*}[clock_tree_limits $early_tree_max_skew]
    write_db $tree_db
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# View and parasitics
# ----------------------------------------------------------------------

estimate_parasitics -placement
write_timing_model -library_name bpa_slice_$corner -cell_name bpa_slice $view_dir/bpa_slice_$corner.lib
if {$corner eq "slow"} {
    estimate_parasitics -placement -spef_file $view_dir/bpa_slice.spef
    set taps [lsort -unique [lmap inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match TAPCELL* $master]} continue
        set master
    }]]
    write_verilog -remove_cells $taps $view_dir/bpa_slice.v
}
report_checks -path_delay max -format end -group_path_count 5 > $view_dir/bpa_slice_$corner.checks.rpt
