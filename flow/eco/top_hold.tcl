# ----------------------------------------------------------------------
# top_hold.tcl
# Hold ECO of the routed top for flat timing
# ----------------------------------------------------------------------

source flow/top/load.tcl
source flow/eco/changes.tcl

set report_dir $::env(REPORT_DIR)
set stage      $::env(STAGE)

# Ends are lifted to a hold slack of 3 ps in flat timing. Each delay cell
# is listed with the most that it is taken to cover (ps), the first that
# covers an end's deficit goes ahead of it.
set eco_hold_margin  3.0
set eco_hold_cells   {HB1xp67_ASAP7_75t_R 12 HB2xp67_ASAP7_75t_R 25 HB3xp67_ASAP7_75t_R 40 HB4xp67_ASAP7_75t_R 60}

# Netlist without taps and fill, for the proof against the start
proc write_logic_netlist {path} {
    set physical_cells [lsort -unique [lmap inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set master
    }]]
    write_verilog -remove_cells $physical_cells $path
}

# ----------------------------------------------------------------------
# Routed top
# ----------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
read_corners
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
set_dont_use $dont_use_cells
read_spef [file rootname $::env(STAGE_INPUT)].spef
write_stage_summary $report_dir/${stage}_start.rpt

set start [eco_start]
write_logic_netlist $build/${stage}_start_logic.v
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Hold misses of flat timing
# ----------------------------------------------------------------------

# Flat timing takes the top's port budgets from the mean clock arrival of
# every register, the slices' ones among them, so a few of the top's ends
# miss hold there while the top's own timing, which the flow repairs,
# passes. The worst slack of each end over the modes and corners sets the
# delay cell that goes ahead of its pin.
set worst [dict create]
foreach file $::env(HOLD_MISSES) {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] mode corner slack end
        if {![dict exists $worst $end] || $slack < [dict get $worst $end]} {
            dict set worst $end $slack
        }
    }
    close $channel
}

remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set added 0
dict for {end slack} $worst {
    set inst_name [file dirname $end]
    set pin_name  [file tail $end]
    if {[string match u_slice* $inst_name]} {
        error "eco: $end lies inside a slice, which the top's ECO cannot change"
    }
    set inst ""
    foreach candidate [$block getInsts] {
        if {[string map {\\ {}} [$candidate getName]] eq $inst_name} {
            set inst $candidate
            break
        }
    }
    if {$inst eq ""} {
        error "eco: no instance $inst_name for the flat hold miss at $end"
    }
    set load [$inst findITerm $pin_name]
    set deficit [expr {$eco_hold_margin - $slack}]
    set master_name ""
    foreach {name covers} $eco_hold_cells {
        if {$deficit <= $covers} {
            set master_name $name
            break
        }
    }
    if {$master_name eq ""} {
        error "eco: $end misses hold by $deficit ps, more than one delay cell covers"
    }
    set net [$load getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] eco_hold_$added]
    set delayed [odb::dbNet_create $block eco_hold_net_$added]
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $load disconnect
    $load connect $delayed
    lassign [$inst getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts [format "eco: %s ahead of %s, hold %.1f ps in flat timing, %.1f ps short of the margin" \
        $master_name $end $slack $deficit]
    incr added
}

set locked [eco_lock $start]
detailed_placement
eco_unlock $locked
check_placement

# ----------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------

set route_options [list \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_layer \
    -output_drc           $report_dir/$stage.drc.rpt \
    -verbose 1]
eco_route $start $route_options

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# ----------------------------------------------------------------------
# Database, netlists, constraints
# ----------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
save_stage
write_timing_netlist $build/$stage
write_logic_netlist $build/${stage}_logic.v
write_sdc $build/$stage.sdc

# ----------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef

write_stage_summary $report_dir/${stage}_summary.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/${stage}_hold.rpt
set slice_pins [get_pins u_slice*/*]
report_checks -path_delay max -corner slow -through $slice_pins -group_path_count 10 \
    > $report_dir/${stage}_slices_setup.rpt
report_checks -path_delay min -corner fast -through $slice_pins -group_path_count 10 \
    > $report_dir/${stage}_slices_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${stage}_electrical.rpt

set changes [eco_changes $start]
puts "eco: [eco_report $report_dir/$stage.changes.rpt $start $changes 4.0]"
