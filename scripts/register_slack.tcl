# ----------------------------------------------------------------------
# register_slack.tcl
# Setup slack at every register data input of a level
# ----------------------------------------------------------------------

# LEVEL (slice or top), LEVEL_DIR, SDC and OUT are required, and
# FINAL_STAGE names the routed database if it is not 6_final. The top
# reads its slices by the timing views in SLICE_VIEW_DIR. The spare
# groups' reach is set against these figures (floorplan, section 9.2).

source flow/common/platform.tcl

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set out       $::env(OUT)
set_thread_count 4

define_corners slow
foreach library [concat [cell_libraries slow] $macro_libs] {
    read_liberty -corner slow $library
}
if {$level eq "top"} {
    read_liberty -corner slow $::env(SLICE_VIEW_DIR)/bpa_slice_slow.lib
}

set stage 6_final
if {[info exists ::env(FINAL_STAGE)]} {
    set stage $::env(FINAL_STAGE)
}
set ::clock_tree_built 1
read_db $level_dir/$stage.odb
set spef $level_dir/$stage.spef
if {$level eq "slice"} {
    set spef $level_dir/6_final_slow.spef
}
read_spef -corner slow $spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $spef

# ----------------------------------------------------------------------
# Slack by data input
# ----------------------------------------------------------------------

# Spare flops never clock and have no timed input, so they are left out
# by name; any other register without a slack is counted as untimed.
set slacks {}
set untimed 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match spare_* $name] || [lindex [split $name /] end] ni {D}} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        incr untimed
        continue
    }
    lappend slacks $slack
}
set slacks [lsort -real $slacks]
set count [llength $slacks]
if {$count == 0} {
    error "register slack: no timed data input found"
}

proc at_share {slacks share} {
    return [lindex $slacks [expr {int(floor($share * ([llength $slacks] - 1)))}]]
}

set report [open $out w]
puts $report [format "%-28s %s" "data inputs" $count]
puts $report [format "%-28s %s" "untimed data inputs" $untimed]
puts $report [format "%-28s %.1f" "worst slack (ps)" [lindex $slacks 0]]
puts $report [format "%-28s %.1f" "5th percentile (ps)" [at_share $slacks 0.05]]
puts $report [format "%-28s %.1f" "median (ps)" [at_share $slacks 0.5]]
foreach limit {100 109 125} {
    set above 0
    foreach slack $slacks {
        if {$slack >= $limit} { incr above }
    }
    puts $report [format "%-28s %.1f%%" "at least $limit ps" [expr {100.0 * $above / $count}]]
}
close $report
