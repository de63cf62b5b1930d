# ----------------------------------------------------------------------
# flat_hold_misses.tcl
# Hold ends of flat timing under a margin, for an ECO
# ----------------------------------------------------------------------

# Runs the flat timing of scripts/flat_timing.tcl (VIEW flat, MODE and its
# other variables) and lists in MISSES every end whose hold slack at either
# corner lies under HOLD_MARGIN (ps): mode, corner, slack and end pin.

source scripts/flat_timing.tcl

set margin $::env(HOLD_MARGIN)
set misses [open $::env(MISSES) w]
foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
        set slack [format %.1f [get_property $path slack]]
        set end   [get_full_name [get_property $path endpoint]]
        puts $misses "$mode\t$corner\t$slack\t$end"
        puts "flat hold miss: $mode $corner $slack $end"
    }
}
close $misses
