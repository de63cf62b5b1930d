# ----------------------------------------------------------------------
# spares.tcl
# Spare cell groups for metal-only revisions
# ----------------------------------------------------------------------

# Reach and share limit, as derived in the floorplan's section on spare
# cells. Each level sets its own pitch.
set spare_reach       27.0
set spare_share_limit 2.0

# Kind and master of each cell of a group, widest first, so that the flop
# takes the gap nearest the grid point. The tie cell drives every input.
set spare_kinds {
    flop SDFHx1_ASAP7_75t_L
    aoi  AOI22x1_ASAP7_75t_L
    nand NAND2x1_ASAP7_75t_L
    nor  NOR2x1_ASAP7_75t_L
    buf  BUFx2_ASAP7_75t_L
    inv  INVx1_ASAP7_75t_L
    tie  TIELOx1_ASAP7_75t_L
}

proc spare_is_physical {master} {
    expr {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Free stretches of every row as {y orientation site_width x0 x1}, in
# database units on the row's site grid, outside every instance and
# every placement blockage, soft ones included
proc spare_free_gaps {} {
    set block [ord::get_db_block]

    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box yMax] [$box xMax]]
    }
    set tall {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set gaps {}
    foreach row [$block getRows] {
        set box   [$row getBBox]
        set y0    [$box yMin]
        set y1    [$box yMax]
        set x0    [$box xMin]
        set x1    [$box xMax]
        set pitch [$row getSpacing]

        set spans {}
        if {[dict exists $taken $y0]} {
            foreach span [dict get $taken $y0] {
                lassign $span left top right
                if {$right > $x0 && $left < $x1} {
                    lappend spans [list $left $right]
                }
            }
        }
        foreach rect $tall {
            lassign $rect left bottom right top
            if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
                lappend spans [list $left $right]
            }
        }

        set free_from $x0
        foreach span [lsort -integer -index 0 [concat $spans [list [list $x1 $x1]]]] {
            lassign $span left right
            set start [expr {$x0 + (($free_from - $x0 + $pitch - 1) / $pitch) * $pitch}]
            set end   [expr {$x0 + (($left - $x0) / $pitch) * $pitch}]
            if {$end > $start} {
                lappend gaps [list $y0 [$row getOrient] $pitch $start $end]
            }
            set free_from [expr {max($free_from, $right)}]
        }
    }
    return $gaps
}

# A free stretch with its distance from the grid point (px, py) first
proc spare_stretch {px py y orient site start end} {
    set dx [expr {$px < $start ? $start - $px : ($px > $end ? $px - $end : 0)}]
    list [expr {$dx + abs($y - $py)}] $y $orient $site $start $end
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# Puts one group on the free sites nearest each grid point at the pitch
# (um), where the grid cell around the point holds rows and logic cells,
# ties the inputs of each cell to the group's tie cell and leaves the
# outputs open. Returns {instance kind ...}.
proc add_spare_groups {spare_pitch} {
    global spare_kinds
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Masters
    set masters [dict create]
    foreach {kind name} $spare_kinds {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no master $name for the $kind cells"
        }
        dict set masters $kind $master
    }

    # Logic cells by grid cell, and the free stretches
    set core  [$block getCoreArea]
    set cx0   [$core xMin]
    set cy0   [$core yMin]
    set pitch [expr {round($spare_pitch * $dbu)}]
    set logic [dict create]
    foreach inst [$block getInsts] {
        if {[spare_is_physical [$inst getMaster]]} continue
        lassign [$inst getLocation] x y
        dict incr logic [expr {($x - $cx0) / $pitch}],[expr {($y - $cy0) / $pitch}]
    }
    set gaps [dict create]
    set columns [expr {([$core xMax] - $cx0 + $pitch - 1) / $pitch}]
    set rows    [expr {([$core yMax] - $cy0 + $pitch - 1) / $pitch}]
    for {set row 0} {$row < $rows} {incr row} {
        dict set gaps $row {}
    }
    foreach gap [spare_free_gaps] {
        dict lappend gaps [expr {([lindex $gap 0] - $cy0) / $pitch}] $gap
    }

    set spares  {}
    set skipped 0
    set number  0
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set left   [expr {$cx0 + $column * $pitch}]
            set bottom [expr {$cy0 + $row * $pitch}]
            set right  [expr {$left + $pitch}]
            set top    [expr {$bottom + $pitch}]
            set px     [expr {$left + $pitch / 2}]
            set py     [expr {$bottom + $pitch / 2}]
            if {![dict exists $logic $column,$row]} {
                incr skipped
                continue
            }

            # Free stretches inside the grid cell, nearest the point first
            set near {}
            foreach gap [dict get $gaps $row] {
                lassign $gap y orient site start end
                set first [expr {$start + (max($left - $start, 0) + $site - 1) / $site * $site}]
                set last  [expr {$start + (min($end, $right) - $start) / $site * $site}]
                if {$last > $first} {
                    lappend near [spare_stretch $px $py $y $orient $site $first $last]
                }
            }

            # Each cell as near the point as the nearest stretch that holds
            # it allows, which leaves the rest of that stretch on both sides
            set places {}
            foreach {kind name} $spare_kinds {
                set width [[dict get $masters $kind] getWidth]
                set near  [lsort -integer -index 0 $near]
                set found 0
                for {set index 0} {$index < [llength $near]} {incr index} {
                    lassign [lindex $near $index] distance y orient site start end
                    if {$end - $start < $width} continue
                    set x [expr {min(max($px - $width / 2, $start), $end - $width)}]
                    set x [expr {$start + ($x - $start) / $site * $site}]
                    lappend places $kind [list $x $y $orient]
                    set near [lreplace $near $index $index]
                    if {$x > $start} {
                        lappend near [spare_stretch $px $py $y $orient $site $start $x]
                    }
                    if {$x + $width < $end} {
                        lappend near [spare_stretch $px $py $y $orient $site [expr {$x + $width}] $end]
                    }
                    set found 1
                    break
                }
                if {!$found} break
            }
            if {[llength $places] != [llength $spare_kinds]} {
                incr skipped
                continue
            }

            # Cells, tie and dont_touch
            set group [format g%03d $number]
            incr number
            set tie_net [odb::dbNet_create $block spare_${group}_tielo]
            dict for {kind place} $places {
                lassign $place x y orient
                set name spare_${group}_$kind
                set inst [odb::dbInst_create $block [dict get $masters $kind] $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                    if {$kind eq "tie" || [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $tie_net
                    }
                }
                lappend spares $name $kind
            }
        }
    }
    if {![dict size $spares]} {
        error "spares: no grid cell holds rows, logic and room for a group"
    }
    set_dont_touch [get_cells [dict keys $spares]]
    puts "spares: [expr {[dict size $spares] / [llength [dict keys $masters]]}] groups, $skipped grid cells left out"
    return $spares
}

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# Every register of the level within the reach of a whole group, and the
# spare cells within their share of the level's cells and cell area. The
# report gives the figures and ends with PASS or FAIL, and a failure
# stops the ECO. The list file names each spare for the scan check.
proc check_spare_groups {spares spare_pitch report_file list_file} {
    global spare_reach spare_share_limit
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    # Groups with the box around their cells
    set groups [dict create]
    set kinds  [dict create]
    set area   0.0
    dict for {name kind} $spares {
        set inst [$block findInst $name]
        set box  [$inst getBBox]
        regexp {^spare_(g\d+)_} $name -> group
        dict lappend groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict incr kinds $kind
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set boxes {}
    dict for {group rects} $groups {
        set xs {}
        set ys {}
        foreach rect $rects {
            lappend xs [lindex $rect 0] [lindex $rect 2]
            lappend ys [lindex $rect 1] [lindex $rect 3]
        }
        lappend boxes [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }

    # Cells and area of the level
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[spare_is_physical $master]} continue
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set spare_cells [dict size $spares]
    set cell_share  [expr {100.0 * $spare_cells / $cells}]
    set area_share  [expr {100.0 * $area / $cell_area}]

    # Distance from each register's centre to the far corner of a group's
    # box, which every cell of the group lies within
    set reach [expr {$spare_reach * $dbu}]
    set farthest 0
    set farthest_name ""
    set counts {}
    set registers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[dict exists $spares [$inst getName]]} continue
        incr registers
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        set within 0
        foreach group $boxes {
            lassign $group name left bottom right top
            set distance [expr {max(abs($x - $left), abs($x - $right)) + max(abs($y - $bottom), abs($y - $top))}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
            if {$distance <= $reach} {
                incr within
            }
        }
        lappend counts $within
        if {$nearest ne "" && $nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
        }
    }
    set counts [lsort -integer $counts]
    set fewest [lindex $counts 0]
    set median [lindex $counts [expr {[llength $counts] / 2}]]
    set farthest_um [expr {double($farthest) / $dbu}]

    set verdict PASS
    if {$cell_share > $spare_share_limit || $area_share > $spare_share_limit || $registers == 0 \
            || [dict size $groups] == 0 || $farthest > $reach} {
        set verdict FAIL
    }

    set out [open $report_file w]
    puts $out [format "%-34s %.2f um" "group pitch" $spare_pitch]
    puts $out [format "%-34s %.2f um" "reach" $spare_reach]
    puts $out [format "%-34s %d" "groups" [dict size $groups]]
    foreach kind [lsort [dict keys $kinds]] {
        puts $out [format "%-34s %d" "cells $kind" [dict get $kinds $kind]]
    }
    puts $out [format "%-34s %d of %d (%.3f%%)" "spare cells" $spare_cells $cells $cell_share]
    puts $out [format "%-34s %.2f of %.2f um2 (%.3f%%)" "spare area" $area $cell_area $area_share]
    puts $out [format "%-34s %d" "registers" $registers]
    puts $out [format "%-34s %.2f um (%s)" "farthest register from a group" $farthest_um $farthest_name]
    puts $out [format "%-34s %s fewest, %s median" "groups within reach of a register" $fewest $median]
    set spread [dict create]
    foreach count $counts {
        dict incr spread $count
    }
    puts $out [format "%-34s %s" "registers by groups within reach" \
        [join [lmap {count registers} $spread {string cat $count : $registers}]]]
    foreach group $boxes {
        lassign $group name left bottom right top
        puts $out [format "group %s %.3f %.3f %.3f %.3f" $name \
            [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
            [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
    }
    set line [format "%s: %d groups, %d spare cells (%.3f%% of cells, %.3f%% of area, at most %g%%), farthest register %.2f um (at most %g)" \
        $verdict [dict size $groups] $spare_cells $cell_share $area_share $spare_share_limit $farthest_um $spare_reach]
    puts $out $line
    close $out

    set out [open $list_file w]
    dict for {name kind} $spares {
        puts $out "[$block getName] $name [[[$block findInst $name] getMaster] getName]"
    }
    close $out

    puts "spares: $line"
    if {$verdict ne "PASS"} {
        error "spares: $line"
    }
}
