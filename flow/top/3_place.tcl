# ----------------------------------------------------------------------
# 3_place.tcl
# Global placement and repair of the top logic
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. eco spares.tcl]
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/../common/scan_stitch.tcl

read_db $::env(STAGE_INPUT)
read_slow_corner
set sdc $top_sdc
read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slices and SRAMs stay where the floorplan put them
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Every wire between the west of the die and u_slice2 or the band above it
# passes the band east of u_slice1, whose tracks global routing found too
# few once top logic spread over the band above u_slice2. Global placement
# keeps the density low there, so that this part of the band holds mainly
# the cells at u_slice2's pins. The limit is lifted before legalization,
# which would take it for a blockage over the taps there. The same band
# overflowed west of the inner corner too (150% at x = 257 um), where it
# meets the top region, so the limit starts band_cap_reach west of it.
set band_cap [create_blockage -max_density $band_density -region [list \
    [expr {$die_width / 2 - $band_cap_reach}] $slice_height $die_width [expr {$die_height / 2}]]]

# The channel under u_slice3 carries u_slice0's north pins east into the
# band, and global routing overflowed where it opens into the band, with
# 780 cells in its last 25 um, top flops and their buffers among them. The
# channel keeps a low density too, which leaves it mainly to the buffers at
# those pins.
set channel_cap [create_blockage -max_density $channel_density -region [list \
    0 $slice_height $slice_width [expr {$slice_height + $north_channel}]]]

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------
# Scan chains of the top's own flops
# ----------------------------------------------------------------------

# The top's chains are scan_in[35:32] and scan_out[35:32], while the
# stitcher numbers its chains from 0. It stitches to four temporary ports,
# whose nets then move to the real ones. The synthesized netlist ties
# scan_out[35:32] low through buffers, which go with the tie.
set first_chain 32
set top_chains  4
set block [ord::get_db_block]
for {set chain 0} {$chain < $top_chains} {incr chain} {
    foreach side {in out} {
        set name "stitch_$side\[$chain\]"
        odb::dbBTerm_create [odb::dbNet_create $block $name] $name
    }
}
set synchronizer [lmap inst [get_cells u_reset_sync.*] {get_full_name $inst}]
stitch_scan_chains $top_chains stitch_in stitch_out $synchronizer

proc move_port {from to} {
    set block [ord::get_db_block]
    set source [$block findBTerm $from]
    set target [$block findBTerm $to]
    set net [$source getNet]
    set old [$target getNet]
    if {$old ne "NULL"} {
        $target disconnect
        set drivers [lmap iterm [$old getITerms] {
            if {![$iterm isOutputSignal]} continue
            $iterm getInst
        }]
        if {[llength [$old getITerms]] == [llength $drivers]} {
            foreach inst $drivers {
                set input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                if {$input ne "NULL"} {
                    remove_tie_net $input
                }
            }
            odb::dbNet_destroy $old
        }
    }
    odb::dbBTerm_destroy $source
    $target connect $net
    $net rename $to
}
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set port [expr {$first_chain + $chain}]
    move_port "stitch_in\[$chain\]"  "scan_in\[$port\]"
    move_port "stitch_out\[$chain\]" "scan_out\[$port\]"
}
global_placement -incremental -timing_driven -density $place_density
odb::dbBlockage_destroy $band_cap
odb::dbBlockage_destroy $channel_cap

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# A revision that keeps room for later metal fixes sets spare_pitch. Its
# groups take free sites of the legal placement, ahead of the clock tree,
# and their tie nets are left alone by the repairs that follow.
if {[info exists spare_pitch]} {
    set spares [add_spare_groups $spare_pitch]
    global_connect
    set_dont_touch [get_nets spare_*_tielo]
    check_placement
    check_spare_groups $spares $spare_pitch $::env(REPORT_DIR)/3_place.spares.rpt $build/spares.txt
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Timing at the slow corner before the clock tree, with the paths into
# and out of the slices apart
set report_dir $::env(REPORT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/3_place_setup.rpt
set slice_pins [get_pins u_slice*/*]
report_checks -path_delay max -to $slice_pins -group_path_count 10 -fields {fanout} \
    > $report_dir/3_place_to_slices.rpt
report_checks -path_delay max -through $slice_pins -group_path_count 10 -fields {fanout} \
    > $report_dir/3_place_from_slices.rpt
report_worst_slack -max > $report_dir/3_place_summary.rpt
report_tns >> $report_dir/3_place_summary.rpt
report_design_area >> $report_dir/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/3_place_electrical.rpt
check_setup -verbose > $report_dir/3_place_check_setup.rpt

# Netlist and placement parasitics for flat timing
estimate_parasitics -placement -spef_file $build/3_place.spef
write_timing_netlist $build/3_place

save_stage
