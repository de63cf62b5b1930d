# ----------------------------------------------------------------------
# checks.tcl
# Constraint, macro and supply checks of a placed stage
# ----------------------------------------------------------------------

# Each failed check adds a line to ::check_faults; finish_checks prints
# them and ends the session with exit code 1 if there are any.
set check_faults {}

proc fault {text} {
    lappend ::check_faults $text
    puts "CHECK FAIL: $text"
}

# Every endpoint of the flow's constraints is timed.
proc check_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    if {[regexp {There are (\d+) unconstrained endpoints} $text -> count]} {
        fault "$count unconstrained endpoints"
        puts $text
    }
}

# Every macro is placed and fixed, inside the core, on the manufacturing
# grid, in an allowed orientation, and overlaps no other macro.
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [ord::microns_to_dbu 0.001]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni $orientations} {
            fault "macro $name is turned [$inst getOrient]"
        }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $edges x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            fault "macro $name lies outside the core"
        }
        foreach edge [lrange $edges 0 1] {
            if {$edge % $grid} {
                fault "macro $name is off the manufacturing grid"
                break
            }
        }
        foreach {other other_edges} $boxes {
            lassign $other_edges u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                fault "macros $name and $other overlap"
            }
        }
        lappend boxes $name $edges
    }
    if {![llength $boxes]} {
        fault "no macro found"
    }
}

# Every supply pin of every instance is on its supply net, and each
# supply net forms one connected grid.
proc check_supplies {nets} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} {
                    puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    if {$open} {
        fault "$open supply pins unconnected"
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            fault "supply net $net: $message"
        }
    }
}

proc finish_checks {} {
    if {[llength $::check_faults]} {
        puts "CHECKS FAILED: [llength $::check_faults]"
        exit 1
    }
    puts "CHECKS PASSED"
}
