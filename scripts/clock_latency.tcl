# ----------------------------------------------------------------------
# clock_latency.tcl
# Register clock latency and skew of a level at one corner
# ----------------------------------------------------------------------

# LEVEL (a bpa_slice or bpa_top level), STAGE_INPUT (a .odb from the tree stage
# on), CORNER (slow or fast) and LATENCY_REPORT are required; SPEF names
# the stage's parasitics for that corner, else placement estimates are
# used. The slow corner reads late arrivals and the fast one early ones,
# as setup and hold see them.
source flow/common/platform.tcl
source tools/layout_procs.tcl
set level  $::env(LEVEL)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[string match bpa_top* $level]} {
    read_lef $::env(BUILD_DIR)/bpa_slice_top.lef
}
define_corners $corner
foreach library [concat [cell_libraries $corner] $macro_libs] {
    read_liberty -corner $corner $library
}
if {[string match bpa_top* $level]} {
    read_liberty -corner $corner $::env(SLICE_VIEW_DIR)/bpa_slice_$corner.lib
}
read_db $::env(STAGE_INPUT)
source flow/common/rc.tcl

set ::clock_tree_built 1
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]
if {[llength [get_ports -quiet test_mode]]} {
    set_case_analysis 0 [get_ports test_mode]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Groups of clock pins
# ----------------------------------------------------------------------

# Flops and clock gates of the level itself, the SRAMs, and at the top the
# slices' clock pins, whose own tree lies inside their timing view
set groups [dict create]
# Spare flops have their clock pins tied and are left out.
foreach pin [get_pins -hierarchical {*/CLK */clk */wclk}] {
    set instance [get_property $pin instance]
    if {[string match spare_* [get_full_name $instance]]} continue
    set cell [get_property $instance ref_name]
    if {[string match SDFH* $cell] || [string match DFF* $cell]} {
        dict lappend groups registers $pin
    } elseif {[string match ICG* $cell]} {
        dict lappend groups clock_gates $pin
    } elseif {[string match fake* $cell]} {
        dict lappend groups srams $pin
    } elseif {$cell eq "bpa_slice"} {
        dict lappend groups slice_pins $pin
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

if {$corner eq "slow"} {
    set property arrival_max_rise
    set edge late
} else {
    set property arrival_min_rise
    set edge early
}
set report [open $::env(LATENCY_REPORT) w]
puts $report "# $level, [file tail $::env(STAGE_INPUT)], $corner corner, $edge rising arrivals in ps"
puts $report [format "%-12s %6s %8s %8s %8s %8s" group pins mean min max spread]
dict for {group pins} $groups {
    set values [lmap pin $pins { get_property $pin $property }]
    set values [lsearch -all -inline -not $values INF]
    if {![llength $values]} {
        error "clock latency: no arrival at the $group pins"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-12s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] \
        [expr {$sum / [llength $values]}] $low $high [expr {$high - $low}]]
}
close $report
