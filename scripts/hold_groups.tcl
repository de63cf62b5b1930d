# ----------------------------------------------------------------------
# hold_groups.tcl
# Hold buffers of a routed level by what they feed
# ----------------------------------------------------------------------

# Reads STAGE_INPUT and writes HOLD_GROUPS_REPORT. Each hold buffer is
# followed through the buffers and delay cells behind it to the first
# cell that is neither. A register counts under its block (the first part of
# its name), a slice under its input pins, and every other cell under
# other logic. A chain that ends nowhere ends the session with an
# error.
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    regexp {^hold\d+$} [$inst getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc chain_end {inst} {
    set seen [dict create]
    while {1} {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            error "hold groups: [$inst getName] drives no net"
        }
        set next ""
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {![is_buffer $load]} {
                return $load
            }
            set next $load
        }
        if {[llength [$output getBTerms]]} {
            return port
        }
        if {$next eq "" || [dict exists $seen [$next getName]]} {
            error "hold groups: the chain from [$inst getName] ends at no cell"
        }
        dict set seen [$next getName] 1
        set inst $next
    }
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set groups [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set load [chain_end $inst]
    if {$load eq "port"} {
        set group "Output ports"
    } else {
        set master [[$load getMaster] getName]
        if {[string match bpa_slice* $master]} {
            set group "Slice input pins"
        } elseif {[string match fake* $master]} {
            set group "SRAM pins"
        } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
            set name [$load getName]
            if {[string first . $name] < 0} {
                set group "Registers of the level itself"
            } else {
                set group "Registers of [lindex [split $name .] 0]"
            }
        } else {
            set group "Other logic"
        }
    }
    dict incr groups $group
}

set report [open $::env(HOLD_GROUPS_REPORT) w]
puts $report [format "%-36s %8s" "First cell after the chain" "Buffers"]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts $report [format "%-36s %8d" $group $count]
}
puts $report [format "%-36s %8d" "All hold buffers" $total]
close $report
