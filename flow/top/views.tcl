# ----------------------------------------------------------------------
# views.tcl
# Top abstract and timing view of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set view $::env(VIEW)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# The grid gives its supply pins as stubs at the die edge, which a chip
# cannot reach. The abstract takes the M9 straps as the supply pins instead,
# where the chip's bumps land.
if {$view eq "abstract"} {
    read_db $::env(STAGE_INPUT)
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach net_name {VDD VSS} {
        set net [[ord::get_db_block] findNet $net_name]
        set boxes {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m9} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        if {![llength $boxes]} {
            error "no M9 strap of $net_name"
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach box [lsort -unique $boxes] {
                odb::dbBox_create $bpin $m9 {*}$box
            }
            $bpin setPlacementStatus FIRM
        }
    }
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
set views_sdc constraints/bpa_top/views.sdc
if {[info exists ::env(VIEWS_SDC)]} {
    set views_sdc $::env(VIEWS_SDC)
}
read_sdc $views_sdc
set_propagated_clock [all_clocks]
source $flow_dir/../common/rc.tcl
read_spef -corner $view [file rootname $::env(STAGE_INPUT)].spef
write_corner_timing_model $view bpa_top_$view $build/bpa_top_$view.lib
