# ----------------------------------------------------------------------
# cell_kinds.tcl
# Cells of a placed or routed database by kind
# ----------------------------------------------------------------------

# Reads STAGE_INPUT and the level's synthesized netlist (SYNTH_NETLIST,
# else BUILD_DIR/synth.v) and writes the counts and areas of each kind to
# CELL_KINDS_REPORT, else REPORT_DIR/cell_kinds.rpt. A cell that no rule
# below takes ends the session with exit code 1.

read_db $::env(STAGE_INPUT)

set synth_netlist $::env(BUILD_DIR)/synth.v
if {[info exists ::env(SYNTH_NETLIST)]} {
    set synth_netlist $::env(SYNTH_NETLIST)
}
set report_path $::env(REPORT_DIR)/cell_kinds.rpt
if {[info exists ::env(CELL_KINDS_REPORT)]} {
    set report_path $::env(CELL_KINDS_REPORT)
}

# ----------------------------------------------------------------------
# Names of the synthesized cells
# ----------------------------------------------------------------------

# Escaped names lose their backslashes on both sides, as the database
# keeps a backslash before each bracket and the netlist one at the front.
set synthesized [dict create]
set netlist [open $synth_netlist]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($} $line -> master name]} {
        dict set synthesized [string map {\\ {}} $name] $master
    }
}
close $netlist
if {![dict size $synthesized]} {
    error "cell kinds: no cell found in $synth_netlist"
}

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------

# The first rule that matches takes the cell. Names are those that the
# floorplan, the tap and fill commands, repair, the tree builder and the
# flow's own scripts give; a synthesized cell keeps its name through scan
# swap and sizing.
set kinds {
    logic   "synthesized logic"
    remap   "logic rebuilt by repair"
    port    "port buffers"
    repair  "repair buffers"
    hold    "hold buffers"
    clock   "clock tree"
    tie     "tie cells"
    spare   "spare cells"
    tap     "tap cells"
    fill    "fill and decap"
    other   "other flow cells"
    macro   "macros and slices"
}

proc cell_kind {name master is_block} {
    if {$is_block} {
        return macro
    }
    if {[regexp {^(FILLER|DECAP)} $master]} {
        return fill
    }
    if {[string match TAPCELL* $master]} {
        return tap
    }
    if {[dict exists $::synthesized $name]} {
        return logic
    }
    if {[regexp {^spare_g\d+_(flop|aoi|nand|nor|buf|inv|tie)$} $name]} {
        return spare
    }
    if {[regexp {^TIE(HI|LO)} $master]} {
        return tie
    }
    if {[regexp {^clk(buf|inv)_} $name] && [regexp {^(BUF|INV|CKINV)} $master]} {
        return clock
    }
    if {[regexp {^(input|output)\d+$} $name]} {
        return port
    }
    if {[regexp {^(hold\d+|eco_hold_\d+)$} $name]} {
        return hold
    }
    if {[regexp {^(rebuffer|split|gain|load_slew|max_cap|max_length|fanout|wire)\d+$} $name]} {
        return repair
    }
    if {[regexp {^(remap|clone)\d+$} $name]} {
        return remap
    }
    # Delay chain of the top's reset synchronizer
    if {[regexp {^reset_delay_\d+$} $name]} {
        return other
    }
    return ""
}

# ----------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {kind title} $kinds {
    dict set count $kind 0
    dict set area  $kind 0.0
}
set used    [dict create]
set present [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    dict set present $name 1
    set kind [cell_kind $name $master_name [$master isBlock]]
    if {$kind eq ""} {
        lappend unknown "$name ($master_name)"
        continue
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    dict incr used [list $kind $master_name]
}

# Synthesized cells that repair removed or merged
set removed 0
foreach name [dict keys $synthesized] {
    if {![dict exists $present $name]} {
        incr removed
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Cells are what the stage summaries count: all but taps, fill and macros.
set cells 0
set cell_area 0.0
foreach kind {logic remap port repair hold clock tie spare other} {
    incr cells [dict get $count $kind]
    set cell_area [expr {$cell_area + [dict get $area $kind]}]
}

set report [open $report_path w]
puts $report "Cell kinds of [file tail $::env(STAGE_INPUT)], level [$block getName]"
puts $report "Synthesized netlist [file tail $synth_netlist]: [dict size $synthesized] instances, $removed of them gone"
puts $report ""
puts $report [format "%-26s %8s %12s %8s" Kind Cells "Area (um2)" "Share"]
foreach {kind title} $kinds {
    set share ""
    if {$kind ni {tap fill macro}} {
        set share [format "%.1f%%" [expr {100.0 * [dict get $count $kind] / max(1, $cells)}]]
    }
    puts $report [format "%-26s %8d %12.1f %8s" $title [dict get $count $kind] [dict get $area $kind] $share]
}
puts $report [format "%-26s %8d %12.1f" "cells, taps and fill out" $cells $cell_area]
puts $report [format "%-26s %8d" "unclassified" [llength $unknown]]

# Masters of each kind, most used first
puts $report ""
foreach {kind title} $kinds {
    if {$kind in {fill tap}} continue
    set ranked {}
    dict for {key number} $used {
        lassign $key master_kind master
        if {$master_kind eq $kind} {
            lappend ranked [list $master $number]
        }
    }
    set ranked [lsort -integer -decreasing -index 1 $ranked]
    set line [lmap entry [lrange $ranked 0 7] { join $entry " " }]
    puts $report [format "%-26s %s" $title [join $line ", "]]
}
close $report
puts "cell kinds: $cells cells, [llength $unknown] unclassified, report $report_path"

if {[llength $unknown]} {
    foreach entry [lrange $unknown 0 19] {
        puts "cell kinds: no kind for $entry"
    }
    error "cell kinds: [llength $unknown] cells fall into no kind"
}
