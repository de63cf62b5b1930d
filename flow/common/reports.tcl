# ----------------------------------------------------------------------
# reports.tcl
# Timing, area and cell reports of a placed stage
# ----------------------------------------------------------------------

# Setup at the slow corner and hold at the fast corner, both with the
# derates and uncertainty of the constraints, then area, utilization and
# the share of each threshold flavour. Fill is left out, and free_area_pct
# is the cells without taps over the area that the SRAMs leave. The
# summary goes to PREFIX.summary.
proc report_placed_timing {prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]

    report_checks -path_delay max -scenes slow -group_path_count $::report_paths \
        -fields {fanout capacitance slew} -digits 1 > $prefix.setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $prefix.hold.rpt

    # The same worst paths split into register, input and output paths
    set registers [all_registers -clock_pins]
    set captures  [all_registers -data_pins]
    report_checks -path_delay max -scenes slow -from $registers -to $captures \
        -group_path_count $::report_paths -fields {fanout} -digits 1 > $prefix.setup_internal.rpt
    report_checks -path_delay max -scenes slow -from [all_inputs] \
        -group_path_count $::report_paths -fields {fanout} -digits 1 > $prefix.setup_inputs.rpt
    report_checks -path_delay max -scenes slow -to [all_outputs] \
        -group_path_count $::report_paths -fields {fanout} -digits 1 > $prefix.setup_outputs.rpt
    with_output_to_variable internal {
        report_checks -path_delay max -scenes slow -from $registers -to $captures -format slack_only -digits 1
    }
    set internal_wns [lindex [regexp -all -inline -- {-?\d+\.\d+} $internal] end]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
    check_setup -verbose > $prefix.check_setup.rpt
    report_failing_paths_file $prefix.failing.txt

    set setup_wns [sta::worst_slack -max]
    set setup_tns [sta::total_negative_slack -max]
    set hold_wns  [sta::worst_slack -min]
    set hold_tns  [sta::total_negative_slack -min]

    # Cells by kind and flavour
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set counts [dict create logic 0 taps 0 macros 0 L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            dict incr counts macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* [$master getName]]} {
            dict incr counts taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        dict incr counts logic
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
    set logic [expr {max(1, [dict get $counts logic])}]

    set lines [list \
        [format "setup_wns_ps     %.1f" $setup_wns] \
        [format "setup_tns_ps     %.1f" $setup_tns] \
        [format "internal_wns_ps  %s" $internal_wns] \
        [format "hold_wns_ps      %.1f" $hold_wns] \
        [format "hold_tns_ps      %.1f" $hold_tns] \
        [format "cell_area_um2    %.1f" $cell_area] \
        [format "macro_area_um2   %.1f" $macro_area] \
        [format "core_area_um2    %.1f" $core_area] \
        [format "utilization_pct  %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
        [format "free_area_pct    %.1f" [expr {100 * ($cell_area - $tap_area) / ($core_area - $macro_area)}]] \
        [format "logic_cells      %d" [dict get $counts logic]] \
        [format "tap_cells        %d" [dict get $counts taps]] \
        [format "macros           %d" [dict get $counts macros]] \
        [format "lvt_pct          %.1f" [expr {100.0 * [dict get $counts L] / $logic}]] \
        [format "rvt_pct          %.1f" [expr {100.0 * [dict get $counts R] / $logic}]] \
        [format "slvt_pct         %.1f" [expr {100.0 * [dict get $counts SL] / $logic}]]]

    set summary [open $prefix.summary w]
    foreach line $lines {
        puts $summary $line
        puts "summary: $line"
    }
    close $summary
}
