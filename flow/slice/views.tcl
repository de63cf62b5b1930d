# ----------------------------------------------------------------------
# views.tcl
# Slice abstract and timing view of one corner
# ----------------------------------------------------------------------

set clock_tree_built 1
source flow/common/open.tcl

set build_dir $::env(BUILD_DIR)

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer that the slice uses, M1 to M6, is blocked over its whole
# area; the signal pins on M4 and M5 and the supply pins on the M6 straps
# stand out of the blockage. The grid also gives its supply pins the ends
# of the M1 and M2 rails, which the top cannot reach, so only the M6
# shapes are kept.
if {$::env(VIEW) eq "abstract"} {
    set m6 [[ord::get_db_tech] findLayer M6]
    foreach net_name {VDD VSS} {
        foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
            set boxes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $m6} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
                odb::dbBPin_destroy $bpin
            }
            set bpin [odb::dbBPin_create $bterm]
            foreach box [lsort -unique $boxes] {
                odb::dbBox_create $bpin $m6 {*}$box
            }
            $bpin setPlacementStatus FIRM
        }
    }
    write_abstract_lef -bloat_occupied_layers $build_dir/bpa_slice_bloated.lef
    exit
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

set corner [lindex $stage_corners 0]
read_spef $build_dir/6_final_$corner.spef
read_constraints
write_corner_timing_model $corner bpa_slice_$corner $build_dir/bpa_slice_$corner.lib
