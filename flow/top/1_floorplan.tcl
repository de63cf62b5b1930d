# ----------------------------------------------------------------------
# 1_floorplan.tcl
# L outline, slices, SRAMs, keep-outs and pins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_physical
read_lef $slice_lef
read_slow_corner
read_verilog $::env(STAGE_INPUT)
link_design bpa_top

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The northeast quarter of the 2:1 box belongs to the DMA engine
set corner_x [expr {$die_width / 2.0}]
set corner_y [expr {$die_height / 2.0}]
set outline [list \
    0             0 \
    $die_width    0 \
    $die_width    $corner_y \
    $corner_x     $corner_y \
    $corner_x     $die_height \
    0             $die_height]
# The rows under the notch stop one row short of it: the grid leaves out a
# rail that lies on the notch edge, which cut the cells of the last row off
foreach library [[ord::get_db] getLibs] {
    set row_site [$library findSite $site]
    if {$row_site ne "NULL"} {
        set row_height [expr {double([$row_site getHeight]) / 1000}]
    }
}
set core_outline [lreplace $outline 5 7 [expr {$corner_y - $row_height}] $corner_x [expr {$corner_y - $row_height}]]
initialize_floorplan -site $site -die_area $outline -core_area $core_outline
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# South row west to east, then u_slice3 above u_slice0. FN is MY in the
# database; place_macro moves each copy onto the tracks of its pins.
set slice_row_north [expr {$slice_height + $north_channel}]
set slice_places [list \
    u_slice0 0                                        0                R0 \
    u_slice1 [expr {$slice_width + $channel}]         0                MY \
    u_slice2 [expr {2 * ($slice_width + $channel)}]   0                MY \
    u_slice3 0                                        $slice_row_north R0]
foreach {name x y orientation} $slice_places {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# ----------------------------------------------------------------------
# SRAMs at the inner corner
# ----------------------------------------------------------------------

# Both face their pins (west edge) to the top logic. The staging buffer
# sits on the band at the corner, the descriptor table above it.
set stage_ram [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"]
set desc_ram  [get_cells -hierarchical -filter "ref_name == fakeram_256x64"]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
proc master_size {cell} {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}]]
}
lassign [master_size $stage_ram] stage_width stage_height
lassign [master_size $desc_ram] desc_width desc_height
set stage_x [expr {$corner_x - $macro_halo - $stage_width}]
set desc_x  [expr {$corner_x - $macro_halo - $desc_width}]
set stage_y [expr {$corner_y + $macro_halo}]
set desc_y  [expr {$stage_y + $stage_height + 2 * $macro_halo}]
place_macro -macro_name [get_full_name $stage_ram] -location [list $stage_x $stage_y] -orientation R0
place_macro -macro_name [get_full_name $desc_ram]  -location [list $desc_x $desc_y] -orientation R0

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# No standard cell over a slice or an SRAM, nor within the halo around it
set block [ord::get_db_block]
set halo [expr {round($macro_halo * $micron)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set die [$block getDieArea]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], [$box xMin] - $halo)}] [expr {max([$die yMin], [$box yMin] - $halo)}] \
        [expr {min([$die xMax], [$box xMax] + $halo)}] [expr {min([$die yMax], [$box yMax] + $halo)}]
}

# The slices' grid vias on the rails of their first and last rows reach
# up to 0.023 um past the north and south edges, outside the abstract. A
# top wire passed one of them on M3 closer than the corner spacing
# (M3.S.6), so M1 to M4 are blocked in a strip along those edges.
set edge_strip [expr {round($slice_edge_clearance * $micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bpa_slice"} continue
    set box [$inst getBBox]
    set die [$block getDieArea]
    foreach layer_name {M1 M2 M3 M4} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {[$box yMin] > [$die yMin]} {
            odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] - $edge_strip}] \
                [$box xMax] [$box yMin]
        }
        if {[$box yMax] < [$die yMax]} {
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] \
                [$box xMax] [expr {[$box yMax] + $edge_strip}]
        }
    }
}

# The channels of the south row carry the slices' wires and hold no logic,
# so their rows are cut with those under the macros. Left open, they drew
# the CHI logic toward its pins below u_slice1 (2,375 cells), and its wires
# then overflowed the channels. The channel east of u_slice0 reaches up to
# the channel under u_slice3, where both meet the band: repair buffers
# crowded that crossing, and the wires of three slices ran short. The
# channel under u_slice3 stays open, since the buffers of u_slice0's north
# pins stand there; closed, those pins drove 90 um of wire (600 ps slew).
set east_row_x [expr {2 * $slice_width + $channel}]
set channels {}
foreach {x0 y0 x1 y1} [list \
        $slice_width 0 [expr {$slice_width + $channel}] [expr {$slice_height + $north_channel}] \
        $east_row_x  0 [expr {$east_row_x + $channel}]  $slice_height] {
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $micron)}}]
    odb::dbBlockage_create $block {*}$box
    lappend channels $box
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows are cut only at macros, so slivers of row stay in the channels
# between the slices' halos, and later took fillers with no tap. Rows that
# lie within a channel's width go.
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {[$row_box xMin] >= $x0 && [$row_box xMax] <= $x1} {
            odb::dbRow_destroy $row
            break
        }
    }
}

place_tapcells -master $tap_cell -distance $tap_distance

# Rows that cross a channel keep their taps only outside it
foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            odb::dbInst_destroy $inst
            break
        }
    }
}

# ----------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------

# Pins of a group go evenly from end to end of one stretch of an edge,
# inside the die and touching the edge, each on a track of its layer. The
# notch edges are placed the same way, since forcing a pin to the boundary
# looks only at the outline's bounding box. Pins keep clear of the
# power straps of their layer, which the grid draws to the die edge: a CHI
# pin under an M7 strap could only be left sideways, and no layer runs
# sideways below a slice.
set pin_length    0.4
set pin_clearance 0.1
proc strap_zones {layer low high} {
    global pin_clearance
    set key pdn_[string tolower $layer]
    if {![info exists ::${key}_pitch]} {
        return {}
    }
    set width   [set ::${key}_width]
    set spacing [set ::${key}_spacing]
    set pitch   [set ::${key}_pitch]
    set offset  [set ::${key}_offset]
    # The grid puts the centre of each pair's first strap at the offset
    set first [expr {$offset - $width / 2}]
    set zones {}
    for {set start [expr {$first + floor(($low - $first) / $pitch) * $pitch}]} {$start < $high} \
            {set start [expr {$start + $pitch}]} {
        lappend zones [expr {$start - $pin_clearance}] \
            [expr {$start + 2 * $width + $spacing + $pin_clearance}]
    }
    return $zones
}

# Free stretches of [low, high] outside the zones
proc free_stretches {low high zones} {
    set stretches {}
    set from $low
    foreach {zone_low zone_high} $zones {
        if {$zone_high <= $from || $zone_low >= $high} continue
        if {$zone_low > $from} {
            lappend stretches $from $zone_low
        }
        set from [expr {max($from, $zone_high)}]
    }
    if {$from < $high} {
        lappend stretches $from $high
    }
    return $stretches
}

proc spread_pins {ports layer edge x0 y0 x1 y1} {
    global pin_length
    set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / 1000}]
    set half [expr {$pin_length / 2}]
    switch $edge {
        south { set dx 0      ; set dy $half  ; set size [list $width $pin_length] }
        north { set dx 0      ; set dy -$half ; set size [list $width $pin_length] }
        west  { set dx $half  ; set dy 0      ; set size [list $pin_length $width] }
        east  { set dx -$half ; set dy 0      ; set size [list $pin_length $width] }
    }
    set along_x [expr {$edge in {south north}}]
    set low  [expr {$along_x ? min($x0, $x1) : min($y0, $y1)}]
    set high [expr {$along_x ? max($x0, $x1) : max($y0, $y1)}]
    set stretches [free_stretches $low $high [strap_zones $layer $low $high]]
    set free 0.0
    foreach {from to} $stretches {
        set free [expr {$free + $to - $from}]
    }

    set layer_object [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer_object]
    set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
    set origin [expr {[lindex $tracks 0] / 1000.0}]
    set step   [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 1000.0}]

    set count [llength $ports]
    set index 0
    foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
        set fraction [expr {$count > 1 ? double($index) / ($count - 1) : 0.5}]
        set distance [expr {$free * $fraction}]
        foreach {from to} $stretches {
            set place [expr {min($to, $from + $distance)}]
            set distance [expr {$distance - ($to - $from)}]
            if {$distance <= 0} break
        }
        # The nearest track may lie in a strap's clearance, so the pin keeps
        # to the tracks inside its stretch.
        set lowest  [expr {$origin + ceil(($from + $width / 2 - $origin) / $step - 1e-6) * $step}]
        set highest [expr {$origin + floor(($to - $width / 2 - $origin) / $step + 1e-6) * $step}]
        set place [expr {$origin + round(($place - $origin) / $step) * $step}]
        set place [expr {min(max($place, $lowest), $highest)}]
        set x [expr {$along_x ? $place : $x0}]
        set y [expr {$along_x ? $y0 : $place}]
        place_pin -pin_name $port -layer $layer -location [list [expr {$x + $dx}] [expr {$y + $dy}]] \
            -pin_size $size
        incr index
    }
}

# CHI below u_slice1, on M7 so that the wires cross the slice
# The stretch is one strap pair wider at each end, so that the pins still
# span chi_pin_span when an end falls on a strap.
set strap_pair [expr {2 * $pdn_m7_width + $pdn_m7_spacing + 2 * $pin_clearance}]
set chi_west [expr {$slice_width + $channel + ($slice_width - $chi_pin_span) / 2 - $strap_pair}]
set chi_east [expr {$chi_west + $chi_pin_span + 2 * $strap_pair}]
spread_pins [get_ports chi_*] M7 south $chi_west 0 $chi_east 0

# Recycle next to the inner corner, then the receive-queue clients, on the
# notch's west edge. Both notch groups keep clear of the corner itself,
# where the wires of the recycle and DMA pins met the band's own and global
# routing overflowed (175% at the corner).
set margin 2.0
set corner_margin 8.0
set rcy_ports [get_ports rcy_*]
set rxq_ports [get_ports rxq_*]
set notch_span [expr {$die_height - $corner_y - $corner_margin - $margin}]
set rcy_top [expr {$corner_y + $corner_margin + $notch_span * [llength $rcy_ports] / ([llength $rcy_ports] + [llength $rxq_ports])}]
# The router takes the notch for an obstruction, and a pin end that abuts
# it breaks the end-of-line rule, so pins on the notch edges stand back.
set notch_x [expr {$corner_x - $notch_pin_inset}]
set notch_y [expr {$corner_y - $notch_pin_inset}]
spread_pins $rcy_ports $pin_layer_horizontal east $notch_x [expr {$corner_y + $corner_margin}] $notch_x $rcy_top
spread_pins $rxq_ports $pin_layer_horizontal east $notch_x [expr {$rcy_top + 1}] $notch_x [expr {$die_height - $margin}]

# DMA on the notch's south edge next to the inner corner
set dma_east [expr {$corner_x + $corner_margin + 0.5 * [llength [get_ports dma_*]]}]
spread_pins [get_ports dma_*] $pin_layer_vertical north [expr {$corner_x + $corner_margin}] $notch_y $dma_east $notch_y

# Configuration on the west edge at the north strip
set strip_south [expr {2 * $slice_height + $north_channel}]
spread_pins [get_ports cfg_*] $pin_layer_horizontal west 0 [expr {$strip_south + $margin}] 0 [expr {$die_height - $margin}]

# Clocks, reset, test control and scan on the north edge above the top region
set north_ports [get_ports {clk scan_clk rst_n test_mode scan_en scan_in* scan_out*}]
spread_pins $north_ports $pin_layer_vertical north [expr {$slice_width + $margin}] $die_height \
    [expr {$corner_x - $margin}] $die_height

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

# The reset synchronizer's flops have an asynchronous reset and stay plain.
source $flow_dir/../common/scan_swap.tcl
swap_scan_flops scan_en

save_stage
