# ----------------------------------------------------------------------
# floorplan.tcl
# Slice outline, SRAM placement, pins, taps, scan flops
# ----------------------------------------------------------------------

source flow/common/open.tcl
source flow/slice/settings.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-9) * $step}
}

# ----------------------------------------------------------------------
# Outline from the synthesized netlist
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set slice_area [expr {($cell_area + $macro_area) / $utilization}]

# The top's L gives W = 2H = 3w + 2c and H = 2h + 2b, so a slice of area A
# has 4h^2 + (4b - 2c)h - 3A = 0.
set coefficient  [expr {4 * $band_height - 2 * $channel_width}]
set ideal_height [expr {(-$coefficient + sqrt($coefficient * $coefficient + 48 * $slice_area)) / 8}]
set slice_height [expr {max(4, round($ideal_height / $height_step)) * $height_step}]
set slice_width  [expr {round(($slice_area / $slice_height - $width_offset) / $width_step) * $width_step + $width_offset}]

puts [format "slice cells %.1f um2, macros %.1f um2, outline %.3f x %.3f um at %.1f%%" \
    $cell_area $macro_area $slice_width $slice_height \
    [expr {100 * ($cell_area + $macro_area) / ($slice_width * $slice_height)}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $slice_width $slice_height] \
    -core_area [list 0 0 $slice_width $slice_height]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set line_macros    [macros_of fakeregfile_64x64]
set backing_macros [macros_of fakeram_256x64]
if {[llength $line_macros] != 8 || [llength $backing_macros] != 4} {
    error "the slice needs 8 line and 4 backing SRAMs, the netlist has [llength $line_macros] and [llength $backing_macros]"
}

set line_master    [[lindex $line_macros 0] getMaster]
set backing_master [[lindex $backing_macros 0] getMaster]
set line_width     [expr {double([$line_master getWidth]) / $dbu}]
set line_height    [expr {double([$line_master getHeight]) / $dbu}]
set backing_width  [expr {double([$backing_master getWidth]) / $dbu}]
set backing_height [expr {double([$backing_master getHeight]) / $dbu}]

# Both kinds have their pins on the west edge in R0; MY turns them east.
# Each line group is two facing pairs stacked two high, centred on the
# slice's height, so that the pins of all four meet in one channel. Line
# columns 0 to 3 form the west group and 4 to 7 the east group, so a
# 512-bit read crosses at most half the slice to the header logic between
# them. The backing SRAMs stand two high behind each group, from the south
# edge up, facing it, which keeps the northeast corner free for the pins.
set row_step   [expr {8 * 0.27}]
set group_y    [snap_down [expr {($slice_height - 2 * $line_height) / 2}] $row_step]
set site_width 0.054

set west_backing_x 0.0
set west_outer_x   [snap [expr {$west_backing_x + $backing_width + $backing_channel}] $site_width]
set west_inner_x   [snap [expr {$west_outer_x + $line_width + $line_pair_channel}] $site_width]

set east_backing_x [snap_down [expr {$slice_width - $backing_width}] $site_width]
set east_outer_x   [snap [expr {$east_backing_x - $backing_channel - $line_width}] $site_width]
set east_inner_x   [snap [expr {$east_outer_x - $line_pair_channel - $line_width}] $site_width]

foreach {index x orientation} [list \
        0 $west_outer_x MY   1 $west_inner_x R0 \
        4 $east_inner_x MY   5 $east_outer_x R0] {
    foreach row {0 1} {
        set inst [lindex $line_macros [expr {$index + 2 * $row}]]
        put_macro $inst $x [expr {$group_y + $row * $line_height}] $orientation
    }
}

foreach {index x orientation} [list 0 $west_backing_x MY 2 $east_backing_x R0] {
    foreach row {0 1} {
        set inst [lindex $backing_macros [expr {$index + $row}]]
        put_macro $inst $x [expr {$row * $backing_height}] $orientation
    }
}

# Channels between facing SRAMs carry their pins' wires; the placer keeps
# logic out of them, and repair may still put hold buffers there.
set group_top [expr {$group_y + 2 * $line_height}]
foreach x [list [expr {$west_outer_x + $line_width}] [expr {$east_inner_x + $line_width}]] {
    create_blockage -soft -region [list $x $group_y [expr {$x + $line_pair_channel}] $group_top]
}
create_blockage -soft -region [list $backing_width 0 $west_outer_x [expr {2 * $backing_height}]]
create_blockage -soft -region [list [expr {$east_outer_x + $line_width}] 0 $east_backing_x [expr {2 * $backing_height}]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Fills and refill requests leave by the east edge above the backing
# SRAMs, every other port by the north edge toward the corner.
set east_list  [get_ports $east_ports]
set north_list {}
foreach port [get_ports *] {
    if {[lsearch -exact $east_list $port] < 0} {
        lappend north_list $port
    }
}

set north_from [format %.3f [expr {$pin_north_start * $slice_width}]]
set north_to   [format %.3f [expr {$slice_width - $pin_corner_gap}]]
set east_from  [format %.3f [expr {2 * $backing_height + $macro_halo}]]
set east_to    [format %.3f [expr {$slice_height - $pin_corner_gap}]]

set_io_pin_constraint -pin_names $north_list -region top:$north_from-$north_to
set_io_pin_constraint -pin_names $east_list  -region right:$east_from-$east_to
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_north \
    -corner_avoidance $pin_corner_gap -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source flow/common/scan_swap.tcl
swap_scan_flops scan_en

report_design_area
save_stage
