# ----------------------------------------------------------------------
# layout_procs.tcl
# laypnr commands and options that the layout scripts call
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc read_extraction_rules {file} {
    set_extraction_rules_file $file
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Up to 200 paths with negative slack
proc report_failing_paths_file {file} {
    report_failing_paths -slack_max 0 -max_count 200 -file $file
}

# laypnr takes -corner, where the timer's own option is -scene.
proc write_corner_timing_model {corner library_name file} {
    write_timing_model -corner $corner -library_name $library_name $file
}

# ----------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------

# Options of clock_tree_synthesis; an empty slew sets no slew limit
proc clock_tree_limits {max_skew {max_slew ""}} {
    set options [list -max_skew $max_skew]
    if {$max_slew ne ""} {
        lappend options -max_slew $max_slew
    }
    return $options
}

# Options of detailed_route
proc route_time_limit {seconds} {
    list -droute_time_limit $seconds
}

# ----------------------------------------------------------------------
# Timing ECO
# ----------------------------------------------------------------------

proc keep_logic_in_repair {} {
    set_opt_config -keep_logic 1
}

# Sizes, threshold swaps, buffers and gate copies only, with every cell
# left where it stands
proc repair_setup_in_place {margin args} {
    repair_timing -setup -setup_margin $margin {*}$args \
        -skip_remap -skip_cell_moves -skip_placing_again
}

# Only the ends that miss the margin, with cells free to move
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Only the ends that miss the margin
proc repair_hold_misses {margin args} {
    repair_timing -hold -hold_margin $margin -hold_missed_only {*}$args \
        -skip_cell_moves -skip_placing_again
}

# True when the router stopped on a pin of an untouched net that lost its
# access point (DRT-1231)
proc route_lost_pin_access {message} {
    string match *DRT-1231* $message
}
