# ----------------------------------------------------------------------
# scan_enable_timing.tcl
# Scan enable timing into every SE pin, by mode
# ----------------------------------------------------------------------

# VIEW (slice, top or flat), REV (a0 or b0), OUT and THREADS are
# required; MODE defaults to capture. The slice and top views read the
# routed databases, and the flat view the routed netlists of the top and
# its four slices.

source flow/common/platform.tcl

set view $::env(VIEW)
set rev  $::env(REV)
set out  $::env(OUT)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "capture"}]
set_thread_count $::env(THREADS)

set suffix [expr {$rev eq "b0" ? "_b0" : ""}]
set slice_build build/bpa_slice$suffix
set top_build   build/bpa_top$suffix
set corners {slow typical fast}
if {$view eq "flat"} {
    set corners {slow fast}
}

define_corners {*}$corners
foreach corner $corners {
    foreach library [concat [cell_libraries $corner] $macro_libs] {
        read_liberty -corner $corner $library
    }
    if {$view eq "top"} {
        read_liberty -corner $corner $slice_build/bpa_slice_$corner.lib
    }
}

set ::clock_tree_built 1
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# Parasitics are read before the constraints, so that the port budgets'
# reference register is chosen from the routed clock arrivals, and again
# after them for the loads that the constraints set.
proc read_parasitics {} {
    global view corners slice_build top_build slices
    foreach corner $corners {
        if {$view eq "slice"} {
            read_spef -corner $corner $slice_build/6_final_$corner.spef
        } else {
            read_spef -corner $corner $top_build/6_final.spef
        }
        if {$view eq "flat"} {
            foreach instance $slices {
                read_spef -corner $corner -path $instance $slice_build/6_final_$corner.spef
            }
        }
    }
}

if {$view eq "slice"} {
    read_db $slice_build/6_final.odb
    set sdc constraints/bpa_slice$suffix/$mode.sdc
} elseif {$view eq "top"} {
    read_db $top_build/6_final.odb
    set sdc constraints/bpa_top$suffix/$mode.sdc
} else {
    read_verilog $top_build/6_final.v
    read_verilog $slice_build/6_final.v
    link_design bpa_top
    set sdc constraints/bpa_top$suffix/$mode.sdc
}
# SDC_FIRST=1 reads the constraints before the parasitics, as the
# project's flat timing does
if {![info exists ::env(SDC_FIRST)] || !$::env(SDC_FIRST)} {
    read_parasitics
}
read_sdc $sdc
if {$view eq "slice"} {
    source constraints/sram/bpa_slice.sdc
} else {
    source constraints/sram/bpa_top.sdc
}
if {$view eq "flat"} {
    source constraints/bpa_slice/derates.sdc
    source constraints/sram/bpa_slice.sdc
}
set_propagated_clock [all_clocks]
read_parasitics
set reference [at_mean_arrival scan_clk]

# SE pins: scan flops and clock gates apart, and in the top view the
# slices' own scan_en pins, which their timing views check
set flop_se {}
set gate_se {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match SDF* $master]} {
        lappend flop_se [get_pins [get_full_name $cell]/SE]
    } elseif {[string match ICG* $master]} {
        lappend gate_se [get_pins [get_full_name $cell]/SE]
    }
}
set slice_se {}
if {$view eq "top"} {
    set slice_se [get_pins [lmap instance $slices {string cat $instance /scan_en}]]
}

set report [open $out w]
puts $report "budget reference: $reference"
puts $report "view $view rev $rev: [llength $flop_se] scan flop SE pins, [llength $gate_se] clock gate SE pins, [llength $slice_se] slice scan_en pins"

# Worst slack per group, corner, check and edge at the SE pin
proc worst {corner delay edge pins} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -from [get_ports scan_en] \
        -${edge}_to $pins -group_path_count 1 -sort_by_slack]
    set slack ""
    set end ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set end [get_full_name [get_property $path endpoint]]
        }
    }
    if {$slack eq ""} { return [list - -] }
    return [list [format %.1f $slack] $end]
}

foreach {group pins} [list flops $flop_se gates $gate_se slices $slice_se] {
    if {![llength $pins]} continue
    foreach corner $corners {
        foreach delay {max min} {
            foreach edge {rise fall} {
                lassign [worst $corner $delay $edge $pins] slack end
                set line [format "SE %-6s %-7s %-5s %-4s %8s  %s" $group $corner [expr {$delay eq "max" ? "setup" : "hold"}] $edge $slack $end]
                puts $report $line
                puts $line
            }
        }
    }
}

# Every SE pin must have a timed path from scan_en
set untimed 0
foreach pin [concat $flop_se $gate_se] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} { incr untimed }
}
puts $report "SE pins without a setup path: $untimed"

# Worst paths in full, for the record
foreach corner $corners {
    foreach delay {max min} {
        foreach edge {rise fall} {
            puts $report "\n==== $corner $delay $edge to scan flop SE"
            with_output_to_variable text [list report_checks -path_delay $delay -corner $corner \
                -from [get_ports scan_en] -${edge}_to $flop_se -format full_clock_expanded -fields {fanout slew cap} -digits 1]
            puts $report $text
        }
    }
}
close $report
