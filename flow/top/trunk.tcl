# ----------------------------------------------------------------------
# trunk.tcl
# Planned clock trunk from the clock mux to the split
# ----------------------------------------------------------------------

# Sourced by the clock tree stage when the settings give
# trunk_stage_length. Every sink of the mux output moves to a split net
# at the point where the longest way to a slice clock pin is shortest,
# and a chain of root buffers carries the clock there. The tree builder
# traces the clock through that chain and builds below the split, so the
# run from the mux to the split is common to every path between the top
# and a slice (floorplan, section 9.2).

# ----------------------------------------------------------------------
# Mux output and slice clock pins
# ----------------------------------------------------------------------

set clock_port_net [[$block findBTerm clk] getNet]
set trunk_mux ""
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set trunk_mux [$iterm getInst]
    }
}
if {$trunk_mux eq ""} {
    error "trunk: clk reaches no clock mux"
}
set mux_output ""
foreach iterm [$trunk_mux getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux_output [$iterm getNet]
    }
}
lassign [$trunk_mux getLocation] mux_x mux_y

set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bpa_slice"} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $mux_output} {
        error "trunk: [$inst getName]/clk is not on the mux output"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend slice_pins [$inst getName] $pin_x $pin_y
}
if {[llength $slice_pins] != 12} {
    error "trunk: [expr {[llength $slice_pins] / 3}] slice clock pins found, 4 expected"
}

# ----------------------------------------------------------------------
# Split point
# ----------------------------------------------------------------------

# Candidates lie on the rows, clear of every block and SRAM. The split
# minimizes the longest Manhattan way to a slice pin, and of the points
# that do, takes the one farthest from the mux, which gives the longest
# common run.
set dbu [$block getDefUnits]
set keep_out [expr {round($trunk_macro_clearance * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
        [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}

set step [expr {round($trunk_search_step * $dbu)}]
set split ""
set rows_seen 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr rows_seen
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set clear 1
        foreach macro $macro_boxes {
            lassign $macro x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set clear 0
                break
            }
        }
        if {!$clear} continue
        set longest 0
        foreach {name pin_x pin_y} $slice_pins {
            set way [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$way > $longest} {
                set longest $way
            }
        }
        set common [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
        set cost [list [expr {$longest / $step}] [expr {-$common}]]
        if {$split eq "" || [lindex $cost 0] < [lindex $split 0 0] ||
            ([lindex $cost 0] == [lindex $split 0 0] && [lindex $cost 1] < [lindex $split 0 1])} {
            set split [list $cost $x $y $longest $common]
        }
    }
}
if {$split eq ""} {
    error "trunk: no free row site for the split in $rows_seen rows"
}
lassign $split cost split_x split_y longest common
puts [format "trunk: split at (%.2f, %.2f), %.1f um from the mux, longest way to a slice pin %.1f um" \
    [expr {double($split_x) / $dbu}] [expr {double($split_y) / $dbu}] \
    [expr {double($common) / $dbu}] [expr {double($longest) / $dbu}]]
puts [format "trunk: mux %s at (%.2f, %.2f)" [$trunk_mux getName] \
    [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
foreach {name pin_x pin_y} $slice_pins {
    puts [format "trunk: %s clock pin at (%.2f, %.2f), %.1f um from the split" $name \
        [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}] \
        [expr {double(abs($split_x - $pin_x) + abs($split_y - $pin_y)) / $dbu}]]
}

# ----------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------

# Root buffers at the mux and at the split, and between them one more for
# each stage length of the way. The way runs down from the mux first and
# then across, so the buffers between stand on that path.
set stages [expr {max(1, int(ceil(double($common) / $dbu / $trunk_stage_length)))}]
set split_net [odb::dbNet_create $block clknet_trunk_split]
$split_net setSigType CLOCK
foreach iterm [$mux_output getITerms] {
    if {[$iterm getInst] eq $trunk_mux} continue
    $iterm disconnect
    $iterm connect $split_net
}

set trunk_master [[ord::get_db] findMaster $cts_root_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set drive_net $mux_output
set down [expr {abs($mux_y - $split_y)}]
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$common * $stage / $stages}]
    if {$along <= $down} {
        set x $mux_x
        set y [expr {$mux_y + ($split_y > $mux_y ? $along : -$along)}]
    } else {
        set x [expr {$mux_x + ($split_x > $mux_x ? 1 : -1) * ($along - $down)}]
        set y $split_y
    }
    set buffer [odb::dbInst_create $block $trunk_master clkbuf_trunk_$stage]
    [$buffer findITerm A] connect $drive_net
    if {$stage == $stages} {
        set drive_net $split_net
    } else {
        set drive_net [odb::dbNet_create $block clknet_trunk_$stage]
        $drive_net setSigType CLOCK
    }
    [$buffer findITerm Y] connect $drive_net
    $buffer setLocation $x [expr {$y - $y % $row_height}]
    $buffer setPlacementStatus PLACED
}
puts "trunk: [expr {$stages + 1}] x $cts_root_buffer from the mux to the split"
