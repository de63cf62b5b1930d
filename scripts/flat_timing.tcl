# ----------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold of one mode, flat or by level
# ----------------------------------------------------------------------

# VIEW is flat (top and slice netlists, four copies), top (the slice by
# its timing views) or slice (the slice alone). MODE is func, shift or
# capture. Slow and fast corners are timed in one session, each with its
# own libraries and parasitics. Results go to OUT_DIR/VIEW_MODE.tsv.
# TOP_CONSTRAINTS and SLICE_CONSTRAINTS name other folders of mode
# constraints than the A0 ones.

source flow/common/platform.tcl

set view     $::env(VIEW)
set mode     $::env(MODE)
set out_dir  $::env(OUT_DIR)
set corners  {slow fast}
set_thread_count $::env(THREADS)
file mkdir $out_dir

# ----------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach library [concat [cell_libraries $corner] $macro_libs] {
        read_liberty -corner $corner $library
    }
    if {$view eq "top"} {
        read_liberty -corner $corner $::env(SLICE_VIEW_DIR)/bpa_slice_$corner.lib
    }
}

# ----------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------

# A SPEF variable holds one file for both corners or a slow and a fast
# file, in that order.
proc spef_for {files corner} {
    if {[llength $files] == 1} {
        return [lindex $files 0]
    }
    return [lindex $files [lsearch -exact {slow fast} $corner]]
}

# Behind the clock trees, port budgets count from the registers' mean
# clock arrival, which the constraints find only when told so
set propagated [expr {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)}]
set ::clock_tree_built $propagated

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# The A0 constraints unless others are named
set top_constraints   constraints/bpa_top
set slice_constraints constraints/bpa_slice
if {[info exists ::env(TOP_CONSTRAINTS)]} {
    set top_constraints $::env(TOP_CONSTRAINTS)
}
if {[info exists ::env(SLICE_CONSTRAINTS)]} {
    set slice_constraints $::env(SLICE_CONSTRAINTS)
}

if {$view eq "slice"} {
    read_verilog $::env(SLICE_NETLIST)
    link_design bpa_slice
    read_sdc $slice_constraints/$mode.sdc
    source constraints/sram/bpa_slice.sdc
    foreach corner $corners {
        read_spef -corner $corner [spef_for $::env(SLICE_SPEF) $corner]
    }
} else {
    read_verilog $::env(TOP_NETLIST)
    if {$view eq "flat"} {
        read_verilog $::env(SLICE_NETLIST)
    }
    link_design bpa_top
    read_sdc $top_constraints/$mode.sdc
    source constraints/sram/bpa_top.sdc
    # The top's constraints derate only the SRAMs that it holds itself.
    # Flat, the slices' line SRAMs need their own 10%, which the slice's
    # derates give, together with the same 5% on everything else. A0's
    # constraints leave the SRAMs' checks out, so every revision reads
    # their derates here.
    if {$view eq "flat"} {
        source constraints/bpa_slice/derates.sdc
        source constraints/sram/bpa_slice.sdc
    }
    foreach corner $corners {
        read_spef -corner $corner [spef_for $::env(TOP_SPEF) $corner]
        if {$view eq "flat"} {
            foreach instance $slices {
                read_spef -corner $corner -path $instance [spef_for $::env(SLICE_SPEF) $corner]
            }
        }
    }
}

# Ideal clocks until the levels have their trees
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

proc registers_under {prefix} {
    set found {}
    foreach cell [all_registers -cells] {
        if {[string match "$prefix*" [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

# Worst slack of the paths that the options select, or "-" if none
proc worst {delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
        -sort_by_slack {*}$args]
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack eq ""} {
        return "-"
    }
    return [format %.1f $slack]
}

set groups [dict create all {}]
if {$view eq "slice"} {
    set registers [all_registers -cells]
    dict set groups internal [list -from $registers -to $registers]
} else {
    set slice_pins [get_pins [lmap instance $slices {string cat $instance /*}]]
    set top_registers {}
    foreach cell [all_registers -cells] {
        if {![string match "u_slice*" [get_full_name $cell]]} {
            lappend top_registers $cell
        }
    }
    if {$view eq "flat"} {
        # Inside each copy, then across the boundary of any copy
        foreach instance $slices {
            set registers [registers_under $instance/]
            dict set groups $instance [list -from $registers -to $registers]
        }
    }
    dict set groups boundary [list -through $slice_pins]
    dict set groups top [list -from [concat $top_registers [all_inputs]] \
        -to [concat $top_registers [all_outputs]]]
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set table [open $out_dir/${view}_${mode}.tsv w]
puts $table "view\tmode\tcorner\tgroup\tsetup_ps\thold_ps"
foreach corner $corners {
    dict for {group options} $groups {
        set setup [worst max $corner {*}$options]
        set hold  [worst min $corner {*}$options]
        puts $table "$view\t$mode\t$corner\t$group\t$setup\t$hold"
        puts "flat timing: $view $mode $corner $group setup $setup hold $hold"
    }
}
close $table

# Worst paths of the boundary, or of the level
set report $out_dir/${view}_${mode}.rpt
set options {}
if {[dict exists $groups boundary]} {
    set options [dict get $groups boundary]
}
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout} {*}$options > $report
report_checks -path_delay min -corner fast -group_path_count 5 {*}$options >> $report
