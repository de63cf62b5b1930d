# ----------------------------------------------------------------------
# clock_pessimism.tcl
# Reconvergence credit of the worst flat paths
# ----------------------------------------------------------------------

# The flat view of flat_timing.tcl in one mode: the top netlist with the
# four slice copies, each with its own parasitics. REVISION names the
# table (OUT_DIR/REVISION.tsv). TOP_SPEF and SLICE_SPEF hold one file for
# both corners or a slow and a fast file. PATH_COUNT paths are kept per
# set, setup at the slow corner and hold at the fast one.

source flow/common/platform.tcl

set revision   $::env(REVISION)
set out_dir    $::env(OUT_DIR)
set mode       func
set path_count 20
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {[info exists ::env(PATH_COUNT)]} {
    set path_count $::env(PATH_COUNT)
}
set corners {slow fast}
set_thread_count $::env(THREADS)
set path_dir $out_dir/${revision}_paths
file mkdir $path_dir

# ----------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach library [concat [cell_libraries $corner] $macro_libs] {
        read_liberty -corner $corner $library
    }
}

proc spef_for {files corner} {
    if {[llength $files] == 1} {
        return [lindex $files 0]
    }
    return [lindex $files [lsearch -exact {slow fast} $corner]]
}

set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set ::clock_tree_built 1

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design bpa_top
read_sdc $::env(TOP_CONSTRAINTS)/$mode.sdc
source constraints/sram/bpa_top.sdc
# The slices' line SRAMs need their own 10% flat, as in flat timing
source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
foreach corner $corners {
    read_spef -corner $corner [spef_for $::env(TOP_SPEF) $corner]
    foreach instance $slices {
        read_spef -corner $corner -path $instance [spef_for $::env(SLICE_SPEF) $corner]
    }
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Path selection
# ----------------------------------------------------------------------

# Checks at register and SRAM pins whose launch is a register too, so that
# both ends have a clock path through the tree. Port budgets are left out.
proc clocked_ends {check corner args} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set kept {}
    foreach end [find_timing_paths -path_delay $delay -corner $corner \
                     -group_path_count [expr {4 * $::path_count}] -endpoint_path_count 1 {*}$args] {
        if {![$end is_check] || [get_property [get_property $end startpoint] is_port]} {
            continue
        }
        lappend kept [list [get_property $end slack] $end]
    }
    set kept [lsort -real -index 0 $kept]
    return [lmap pair [lrange $kept 0 [expr {$::path_count - 1}]] {lindex $pair 1}]
}

proc owner {pin} {
    return [expr {[string match u_slice?/* [get_full_name $pin]] ? "slice" : "top"}]
}

proc slice_copy {pin} {
    return [lindex [split [get_full_name $pin] /] 0]
}

# top, slice (inside one copy), top-slice, slice-top or slice-slice
proc path_kind {end} {
    set start [get_property $end startpoint]
    set stop  [get_property $end endpoint]
    set from  [owner $start]
    set to    [owner $stop]
    if {$from ne $to} {
        return $from-$to
    }
    if {$from eq "slice" && [slice_copy $start] ne [slice_copy $stop]} {
        return slice-slice
    }
    return $from
}

# The data path lists its pins from the endpoint back to the clock root,
# so the launch clock pin follows the startpoint.
proc launch_clock_pin {end} {
    set pins [[$end path] pins]
    return [lindex $pins [expr {[lsearch -exact $pins [get_property $end startpoint]] + 1}]]
}

# The worst register paths of the whole design, and those from a slice
# copy to the top and back
set pins [dict create]
foreach kind {clock_pins data_pins} {
    foreach pin [all_registers -$kind] {
        dict lappend pins [owner $pin]_$kind $pin
    }
}
set sets [dict create \
    worst     [list -to [all_registers -data_pins]] \
    slice_top [list -from [dict get $pins slice_clock_pins] -to [dict get $pins top_data_pins]] \
    top_slice [list -from [dict get $pins top_clock_pins] -to [dict get $pins slice_data_pins]]]
set checks {setup slow hold fast}

set paths {}
dict for {check corner} $checks {
    dict for {selection options} $sets {
        set rank 0
        foreach end [clocked_ends $check $corner {*}$options] {
            incr rank
            # The timer gives the credit as its change of the required
            # time, so a hold credit comes out negative
            set credit [expr {[$end crpr] * 1e12}]
            if {$check eq "hold"} {
                set credit [expr {-$credit}]
            }
            lappend paths [dict create check $check corner $corner set $selection rank $rank \
                kind [path_kind $end] \
                startpoint [get_full_name [get_property $end startpoint]] \
                endpoint [get_full_name [get_property $end endpoint]] \
                start_pin [launch_clock_pin $end] end_pin [get_property $end endpoint] \
                slack [get_property $end slack] crpr $credit]
        }
        if {$rank < $path_count} {
            error "clock pessimism: $rank of $path_count $check paths in set $selection"
        }
    }
}

# ----------------------------------------------------------------------
# Clock paths of each path
# ----------------------------------------------------------------------

# The timer's JSON report holds the clock paths pin by pin, one key a line.
# Arrivals are in seconds, with four digits.
proc clock_arrivals {file section} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set inside 0
    set arrivals {}
    foreach line $lines {
        if {[regexp {^\s*"(\w+)": \[$} $line -> key]} {
            set inside [expr {$key eq $section}]
        } elseif {[regexp {^\s*\],?$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^\s*"pin": "(.*)",?$} $line -> pin]} {
            set current $pin
        } elseif {$inside && [regexp {^\s*"arrival": ([-+0-9.eE]+),?$} $line -> value]} {
            lappend arrivals $current [expr {$value * 1e12}]
        }
    }
    if {[llength $arrivals] == 0} {
        error "clock pessimism: no $section in $file"
    }
    return $arrivals
}

proc report_clock_paths {path file} {
    set delay [expr {[dict get $path check] eq "setup" ? "max" : "min"}]
    report_checks -path_delay $delay -corner [dict get $path corner] -format json \
        -from [dict get $path start_pin] -to [dict get $path end_pin] > $file
    return [list [clock_arrivals $file source_clock_path] [clock_arrivals $file target_clock_path]]
}

proc path_file {path suffix} {
    return $::path_dir/[dict get $path check]_[dict get $path set]_[dict get $path rank]$suffix.json
}

# Both clock paths run from the clk pin. The timer credits the pessimism
# of the last pin that they share, which need not be the last pin before
# they part: the launch and capture can take different arcs of the test
# clock mux and meet again at its output.
set timed {}
foreach path $paths {
    lassign [report_clock_paths $path [path_file $path ""]] launch capture
    set common ""
    foreach {pin arrival} $launch {
        if {[dict exists $capture $pin]} {
            set common $pin
        }
    }
    if {$common eq ""} {
        error "clock pessimism: no common pin on [dict get $path startpoint] to [dict get $path endpoint]"
    }
    dict set path common $common
    dict set path launch_arrivals $launch
    dict set path capture_arrivals $capture
    lappend timed $path
}

# Worst setup path of each set in full
close [open $out_dir/$revision.rpt w]
foreach path $timed {
    if {[dict get $path check] eq "setup" && [dict get $path rank] == 1} {
        report_checks -path_delay max -corner slow -format full_clock_expanded \
            -from [dict get $path start_pin] -to [dict get $path end_pin] \
            >> $out_dir/$revision.rpt
    }
}

# ----------------------------------------------------------------------
# Clock paths without derates
# ----------------------------------------------------------------------

# What the derates add on the launch and take from the capture, past the
# common pin, is the on-chip variation charged on the branches that the
# credit does not cover.
unset_timing_derate

proc branch {arrivals common} {
    return [expr {[lindex $arrivals end] - [dict get $arrivals $common]}]
}

set table [open $out_dir/$revision.tsv w]
puts $table [join {revision check corner set rank kind startpoint endpoint slack_ps launch_ps capture_ps \
    crpr_ps common_pin common_launch_ps common_capture_ps ocv_ps} \t]
foreach path $timed {
    lassign [report_clock_paths $path [path_file $path _nominal]] launch capture
    set common [dict get $path common]
    set derated_launch  [dict get $path launch_arrivals]
    set derated_capture [dict get $path capture_arrivals]
    set launch_added    [expr {[branch $derated_launch $common] - [branch $launch $common]}]
    set capture_added   [expr {[branch $derated_capture $common] - [branch $capture $common]}]
    if {[dict get $path check] eq "setup"} {
        set ocv [expr {$launch_added - $capture_added}]
    } else {
        set ocv [expr {$capture_added - $launch_added}]
    }
    set row [list $revision [dict get $path check] [dict get $path corner] [dict get $path set] \
        [dict get $path rank] [dict get $path kind] [dict get $path startpoint] [dict get $path endpoint] \
        [format %.2f [dict get $path slack]] \
        [format %.1f [lindex $derated_launch end]] [format %.1f [lindex $derated_capture end]] \
        [format %.2f [dict get $path crpr]] $common \
        [format %.1f [dict get $derated_launch $common]] [format %.1f [dict get $derated_capture $common]] \
        [format %.1f $ocv]]
    puts $table [join $row \t]
    puts "clock pessimism: [dict get $path check] [dict get $path set] [dict get $path rank] slack [format %.1f [dict get $path slack]] crpr [format %.1f [dict get $path crpr]] at $common"
}
close $table
