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

# The routed cells, scan flops, clock tree, repair and hold buffers
# included, fill 53% of the area that the SRAMs leave.
set slice_area [expr {$cell_area * $routed_growth / $utilization + $macro_area}]

# The top's L gives W = 2H = 3w + 2c and H = 2h + 2b, so a slice of area A
# has 4h^2 + (4b - 2c)h - 3A = 0. Of the outlines on the grid near that
# root, the one is taken whose band is at least b and nearest it, then
# whose area is nearest A; the top's outline is found the same way.
# Lengths are in nm here.
set coefficient  [expr {4 * $band_height - 2 * $channel_width}]
set ideal_height [expr {(-$coefficient + sqrt($coefficient * $coefficient + 48 * $slice_area)) / 8}]
set height_nm    [expr {round($height_step * 1000)}]
set width_nm     [expr {round($width_step * 1000)}]
set offset_nm    [expr {round($width_offset * 1000)}]
set channel_nm   [expr {round($channel_width * 1000)}]
set band_nm      [expr {round($band_height * 1000)}]
set best {}
set middle [expr {round($ideal_height * 1000 / $height_nm)}]
for {set rows [expr {$middle - 2}]} {$rows <= $middle + 2} {incr rows} {
    set height [expr {$rows * $height_nm}]
    set steps  [expr {round($slice_area * 1e6 / $height / $width_nm)}]
    for {set step [expr {$steps - 4}]} {$step <= $steps + 4} {incr step} {
        set width [expr {$step * $width_nm + $offset_nm}]
        set low   [expr {int(ceil((3.0 * $width + 2 * ($channel_nm - 1000)) / $die_step_nm))}]
        set high  [expr {int(floor((3.0 * $width + 2 * $channel_nm) / $die_step_nm))}]
        for {set die_steps $low} {$die_steps <= $high} {incr die_steps} {
            set die_width [expr {$die_steps * $die_step_nm}]
            set spare     [expr {$die_width - 3 * $width}]
            set channel   [expr {$spare / 2}]
            set band      [expr {$die_width / 4 - $height}]
            if {$spare % 2 || $channel % $m5_pitch_nm != $m5_pitch_nm / 2} continue
            if {$channel > $channel_nm || $band < $band_nm} continue
            set cost [list [expr {$band - $band_nm}] [expr {abs($width * $height / 1e6 - $slice_area)}]]
            if {$best eq "" || [lindex $cost 0] < [lindex $best 0 0] ||
                ([lindex $cost 0] == [lindex $best 0 0] && [lindex $cost 1] < [lindex $best 0 1])} {
                set best [list $cost $width $height]
            }
        }
    }
}
lassign $best cost width height
puts [format "slice cells %.1f um2, macros %.1f um2, derived outline %.3f x %.3f um" \
    $cell_area $macro_area [expr {$width / 1000.0}] [expr {$height / 1000.0}]]

lassign $frozen_outline slice_width slice_height
puts [format "frozen outline %.3f x %.3f um, %.1f%% of the free area at synthesis" \
    $slice_width $slice_height \
    [expr {100 * $cell_area / ($slice_width * $slice_height - $macro_area)}]]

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
# Line columns 0 to 3 form the west group and 4 to 7 the east group, so a
# 512-bit read crosses at most half the slice to the header logic between
# them. Each group is two facing pairs stacked two high, so that the pins
# of all four meet in one channel. The backing SRAMs keep to the edges away
# from the pin corner: the west pair stands two high on the west edge
# behind the west group, and the east pair lies on the south edge below
# the east group, facing across a channel of its own. The east group keeps
# a corridor free along the east edge for the east pins.
set row_step   [expr {8 * 0.27}]
set site_width 0.054
set group_y    [expr {ceil(($backing_height + $macro_halo) / $row_step) * $row_step}]
set group_top  [expr {$group_y + 2 * $line_height + $sram_stack_gap}]
if {$group_top > $slice_height} {
    error [format "the line groups need %.2f um of height above the backing SRAMs, the slice has %.2f" \
        $group_top $slice_height]
}

set west_backing_x 0.0
set west_outer_x   [snap [expr {$west_backing_x + $backing_width + $backing_channel}] $site_width]
set west_inner_x   [snap [expr {$west_outer_x + $line_width + $line_pair_channel}] $site_width]

set east_outer_x   [snap_down [expr {$slice_width - $east_pin_corridor - $line_width}] $site_width]
set east_inner_x   [snap [expr {$east_outer_x - $line_pair_channel - $line_width}] $site_width]

set east_backing_x [snap_down [expr {$slice_width - $backing_width}] $site_width]
set south_backing_x [snap [expr {$east_backing_x - $backing_channel - $backing_width}] $site_width]

foreach {index x orientation} [list \
        0 $west_outer_x MY   1 $west_inner_x R0 \
        4 $east_inner_x MY   5 $east_outer_x R0] {
    foreach row {0 1} {
        set inst [lindex $line_macros [expr {$index + 2 * $row}]]
        put_macro $inst $x [expr {$group_y + $row * ($line_height + $sram_stack_gap)}] $orientation
    }
}

put_macro [lindex $backing_macros 0] $west_backing_x  0               MY
put_macro [lindex $backing_macros 1] $west_backing_x  [expr {$backing_height + $sram_stack_gap}] MY
put_macro [lindex $backing_macros 2] $south_backing_x 0               MY
put_macro [lindex $backing_macros 3] $east_backing_x  0               R0

# A halo keeps rows and cells off every SRAM's edges.
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat $line_macros $backing_macros] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}

# Channels between facing SRAMs carry their pins' wires; the placer keeps
# logic out of them, and repair may still put hold buffers there.
foreach x [list [expr {$west_outer_x + $line_width}] [expr {$east_inner_x + $line_width}]] {
    create_blockage -soft -region [list $x $group_y [expr {$x + $line_pair_channel}] $group_top]
}
create_blockage -soft -region [list $backing_width 0 $west_outer_x [expr {2 * $backing_height + $sram_stack_gap}]]
create_blockage -soft -region [list [expr {$south_backing_x + $backing_width}] 0 $east_backing_x $backing_height]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Fills and refill requests leave by the east edge above the backing
# SRAMs, through the corridor beside the east group; every other port
# leaves by the north edge toward the corner.
set east_list  [get_ports $east_ports]
set north_list {}
foreach port [get_ports *] {
    if {[lsearch -exact $east_list $port] < 0} {
        lappend north_list $port
    }
}

set north_from [format %.3f [expr {$pin_north_start * $slice_width}]]
set north_to   [format %.3f [expr {$slice_width - $pin_corner_gap}]]
set east_from  [format %.3f [expr {$group_y + $macro_halo}]]
set east_to    [format %.3f [expr {$slice_height - $pin_corner_gap}]]

# The grid's M5 straps run to the north edge, so the north pins keep off
# the tracks beside each pair of straps.
set strap_exclusions {}
set pair_width [expr {2 * $m5_width + $m5_spacing}]
for {set x $m5_offset} {$x < $slice_width} {set x [expr {$x + $m5_pitch}]} {
    set from [expr {max(0.0, $x - $m5_width - $pin_strap_clearance)}]
    set to   [expr {min($slice_width, $x + $pair_width + $pin_strap_clearance)}]
    lappend strap_exclusions -exclude [format "top:%.3f-%.3f" $from $to]
}

set_io_pin_constraint -pin_names $north_list -region top:$north_from-$north_to
set_io_pin_constraint -pin_names $east_list  -region right:$east_from-$east_to
place_pins -hor_layers $pin_layer_east -ver_layers $pin_layer_north \
    -corner_avoidance $pin_corner_gap -min_distance $pin_spacing_tracks -min_distance_in_tracks \
    {*}$strap_exclusions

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
