# ----------------------------------------------------------------------
# slice_abstract.tcl
# Slice abstract for the top, early or placed
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# ----------------------------------------------------------------------
# Placed slice, or an early outline from the synthesized slice's ports
# ----------------------------------------------------------------------

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
    read_db $::env(STAGE_INPUT)
} else {
    read_physical
    read_verilog $::env(STAGE_INPUT)
    link_design bpa_slice

    initialize_floorplan -site $site \
        -die_area  [list 0 0 $slice_width $slice_height] \
        -core_area [list 0 0 $slice_width $slice_height]
    source $platform_dir/openRoad/make_tracks.tcl

    # Pins near the northeast corner: fills and refill requests east, the rest north
    set east_ports  [get_ports {fill_* refill_*}]
    set north_ports [list]
    foreach port [get_ports *] {
        if {[lsearch -exact $east_ports $port] < 0} {
            lappend north_ports $port
        }
    }
    set north_start [expr {0.45 * $slice_width}]
    set east_start  [expr {0.40 * $slice_height}]
    set_io_pin_constraint -pin_names $north_ports \
        -region top:[format %.3f $north_start]-[format %.3f [expr {$slice_width - 2}]]
    set_io_pin_constraint -pin_names $east_ports \
        -region right:[format %.3f $east_start]-[format %.3f [expr {$slice_height - 2}]]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

    # Slice grid with its supply pins on M6
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name slice -voltage_domains CORE
    add_pdn_stripe -grid slice -layer M1 -width $pdn_rail_width -followpins
    add_pdn_stripe -grid slice -layer M2 -width $pdn_rail_width -followpins
    add_pdn_stripe -grid slice -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
        -pitch $pdn_m5_pitch -offset $pdn_m5_offset
    add_pdn_stripe -grid slice -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
        -pitch $pdn_m6_pitch -offset $pdn_m6_offset
    add_pdn_connect -grid slice -layers {M1 M2}
    add_pdn_connect -grid slice -layers {M2 M5}
    add_pdn_connect -grid slice -layers {M5 M6}
    pdngen

    # The slice owns M1 to M6 over its whole area
    foreach layer {M1 M2 M3 M4 M5 M6} {
        create_obstruction -region [list 0 0 $slice_width $slice_height] -layer $layer
    }
}

# ----------------------------------------------------------------------
# Supply pins and abstract
# ----------------------------------------------------------------------

# Supply pins on the M6 straps alone: the rails and M5 straps lie under the
# obstructions, and the grid's own pins also cover the M1 and M2 rail ends.
# The placed slice's own pins are only stubs where its straps meet the
# edge, which the top's M7 straps never cross.
set m6 [[ord::get_db_tech] findLayer M6]
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} {
                odb::dbBox_create $bpin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers $build/bpa_slice.lef
save_stage
