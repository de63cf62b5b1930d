# ----------------------------------------------------------------------
# changes.tcl
# What an ECO changes against its start database
# ----------------------------------------------------------------------

# Fill is laid anew by every ECO, so it is no instance of the design here.
proc eco_is_fill {inst} {
    regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# {name {master x y orientation status}} of every instance but fill
proc eco_instances {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_is_fill $inst]} continue
        dict set found [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}

# {net {instance/pin ...}} of every signal net
proc eco_connections {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

proc eco_box {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Shapes of the supply nets, of the port pins, and the die and core, as
# sorted text
proc eco_frozen_shapes {} {
    set block [ord::get_db_block]
    set supply {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    set layer [[$box getTechLayer] getName]
                } elseif {[$box getTechVia] ne "NULL"} {
                    set layer [[$box getTechVia] getName]
                } else {
                    set layer [[$box getBlockVia] getName]
                }
                lappend supply "[$net getName] $layer [eco_box $box]"
            }
        }
    }
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins "[$bterm getName] [[$box getTechLayer] getName] [eco_box $box]"
            }
        }
    }
    set outline [list "die [eco_box [$block getDieArea]]" "core [eco_box [$block getCoreArea]]"]
    dict create supply [lsort $supply] pins [lsort $pins] outline $outline
}

# Everything that eco_changes and eco_report compare with
proc eco_start {} {
    dict create instances [eco_instances] connections [eco_connections] shapes [eco_frozen_shapes]
}

# Instances that were there at the start with the same master and still
# PLACED are LOCKED, so that detailed placement moves only new and resized
# cells. The list goes back to eco_unlock afterwards.
proc eco_lock {start} {
    set instances [dict get $start instances]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $instances $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $instances $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Instances added, removed, resized (a threshold swap counts here too) and
# moved against the start
proc eco_changes {start} {
    set was_all [dict get $start instances]
    set now [eco_instances]
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name was} $was_all {
        if {![dict exists $now $name]} {
            dict lappend changes removed $name
            continue
        }
        set is [dict get $now $name]
        if {[lindex $was 0] ne [lindex $is 0]} {
            dict lappend changes resized $name
        }
        if {[lrange $was 1 3] ne [lrange $is 1 3]} {
            dict lappend changes moved $name
        }
    }
    dict for {name is} $now {
        if {![dict exists $was_all $name]} {
            dict lappend changes added $name
        }
    }
    return $changes
}

# Nets that are new, lost or joined otherwise, and the nets of every
# instance that was added, resized or moved, whose wires no longer fit
proc eco_changed_nets {start changes} {
    set block [ord::get_db_block]
    set was_all [dict get $start connections]
    set nets {}
    dict for {name pins} [eco_connections] {
        if {![dict exists $was_all $name] || [dict get $was_all $name] ne $pins} {
            lappend nets $name
        }
    }
    foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
    }
    return [lsort -unique $nets]
}

# The wires of every net whose pins were added, resized or moved are
# taken off, so that the router draws them anew from the new guides. With
# no net changed the start's wiring stands as it is. The router can stop
# on a pin of an untouched net that has lost its access point; every
# signal wire is then taken off and the route runs again from the
# guides, which kept slack within 7 ps on another block.
proc eco_route {start route_options} {
    set block [ord::get_db_block]
    set changed_nets [eco_changed_nets $start [eco_changes $start]]
    foreach name $changed_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    puts "eco: [llength $changed_nets] nets to route again"
    if {[llength $changed_nets] && [catch {detailed_route {*}$route_options} message]} {
        if {![route_lost_pin_access $message]} {
            error $message
        }
        puts "eco: $message, so every signal net is routed again"
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route {*}$route_options
    }
}

# Items of the first list that the second lacks
proc eco_missing {items others} {
    set known [dict create]
    foreach item $others {
        dict set known $item 1
    }
    lmap item $items { if {[dict exists $known $item]} continue; set item }
}

# The change report gives the counts and the share of the start's
# instances that changed in any way, spare cells ({instance kind ...})
# among them. It also compares the macros, supply shapes, pins and
# outline, which must not change, and ends with a line PASS or FAIL
# against the limit in percent, which is returned too.
proc eco_report {file start changes limit_pct {spares {}}} {
    set block   [ord::get_db_block]
    set was_all [dict get $start instances]
    set total   [dict size $was_all]
    set changed [llength [lsort -unique [concat {*}[dict values $changes]]]]
    set share   [expr {100.0 * $changed / $total}]

    set swaps 0
    foreach name [dict get $changes resized] {
        set was [lindex [dict get $was_all $name] 0]
        set is  [[[$block findInst $name] getMaster] getName]
        if {[regsub {_[A-Z]+$} $was {}] eq [regsub {_[A-Z]+$} $is {}]} {
            incr swaps
        }
    }

    set macros {}
    foreach name [concat [dict get $changes moved] [dict get $changes removed]] {
        if {[[[ord::get_db] findMaster [lindex [dict get $was_all $name] 0]] isBlock]} {
            lappend macros $name
        }
    }

    set frozen_changes 0
    set shape_lines {}
    set shapes_now [eco_frozen_shapes]
    foreach {kind label} {supply supply pins pin outline outline} {
        set was [dict get $start shapes $kind]
        set is  [dict get $shapes_now $kind]
        set lost  [llength [eco_missing $was $is]]
        set new   [llength [eco_missing $is $was]]
        incr frozen_changes [expr {$lost + $new}]
        lappend shape_lines [format "%-22s %d lost, %d new" "$label shapes" $lost $new]
    }

    set verdict PASS
    if {$share > $limit_pct || [llength $macros] || $frozen_changes} {
        set verdict FAIL
    }

    set out [open $file w]
    puts $out [format "%-22s %d" "start instances" $total]
    foreach kind {added removed resized moved} {
        puts $out [format "%-22s %d" "instances $kind" [llength [dict get $changes $kind]]]
    }
    puts $out [format "%-22s %d" "Vt swaps among resized" $swaps]
    puts $out [format "%-22s %d" "instances changed" $changed]
    puts $out [format "%-22s %.3f%%" "share changed" $share]
    puts $out [format "%-22s %d" "macros moved" [llength $macros]]
    set kinds [dict create]
    dict for {name kind} $spares {
        if {$name ni [dict get $changes added]} {
            error "eco report: spare cell $name is not among the added instances"
        }
        dict incr kinds $kind
    }
    puts $out [format "%-22s %d" "spare cells" [dict size $spares]]
    foreach kind [lsort [dict keys $kinds]] {
        puts $out [format "%-22s %d" "spare cells $kind" [dict get $kinds $kind]]
    }
    foreach line $shape_lines {
        puts $out $line
    }
    foreach kind {added removed resized moved} {
        foreach name [lsort [dict get $changes $kind]] {
            puts $out "$kind $name"
        }
    }
    set line [format "%s: %d of %d instances changed (%.3f%%, at most %g%%), %d macros moved, %d supply, pin and outline shapes changed" \
        $verdict $changed $total $share $limit_pct [llength $macros] $frozen_changes]
    puts $out $line
    close $out
    return $line
}
