# ----------------------------------------------------------------------
# 4_cts.tcl
# Top clock tree, SRAM clocks, setup and hold repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $::env(STAGE_INPUT)
read_corners
set sdc $top_sdc
read_sdc $sdc
source $flow_dir/../common/rc.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would clock the two SRAMs from a tree of their own,
# well ahead of the flops around them. Their clock pins leave the net while
# the tree is built and join the leaf net of the nearest flop afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks $inst [$iterm getNet]
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The slices' clock pins are sinks whose insertion delay comes from their
# timing views, so the tree reaches them that much ahead of the top's flops.
clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[clock_tree_limits $cts_max_skew $cts_max_slew]

# ----------------------------------------------------------------------
# One port buffer from each clock pin to the mux
# ----------------------------------------------------------------------

# The tree builder gives each clock pin a tree of its own down to the clock
# mux, two buffers deep, and every register then waits for them as well.
# The mux is placed beside both pins, so those buffers are replaced by one
# port buffer at each pin, which no port may lack. Any other sink on these
# trees is an error, as it would lose its buffering.
set clock_mux ""
set pin_trees {}
foreach port {clk scan_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set queue [list $port_net]
    set buffers {}
    set sinks {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] in [concat $cts_root_buffer $cts_buffers]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {$clock_mux eq ""} {
            set clock_mux $inst
        } elseif {$inst ne $clock_mux} {
            error "clock pins: $port reaches [$inst getName] besides the clock mux [$clock_mux getName]"
        }
    }
    lappend pin_trees $port_net $buffers $sinks
}
set port_buffer_master [[ord::get_db] findMaster $clock_port_buffer]
foreach {port_net buffers sinks} $pin_trees {
    foreach inst $buffers {
        set output_net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
    set name [$port_net getName]
    set buffer [odb::dbInst_create $block $port_buffer_master clkbuf_port_$name]
    set buffered_net [odb::dbNet_create $block clknet_port_$name]
    $buffered_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    lassign [$clock_mux getLocation] mux_x mux_y
    $buffer setLocation $mux_x $mux_y
    $buffer setPlacementStatus PLACED
    puts "clock pins: $name drives [llength $sinks] pins of [$clock_mux getName] through [$buffer getName], [llength $buffers] tree buffers removed"
}

# ----------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own, a sibling of the leaf buffers
# that clock its flops: it is driven from the same branch net as the
# flops' leaf buffer nearest to the SRAM's clock pin, and stands beside
# that pin. Hung on a flop's leaf net instead, the SRAM's pin and the
# wire to it had slowed that leaf's edge to 94 ps at the typical corner.
# Only the tree of the SRAM's own clock qualifies: the nets that the
# tree's buffers drive from the SRAM's old net, and no gated branch.
set tree_masters [concat $cts_root_buffer $cts_buffers]
set sram_buffer_master [[ord::get_db] findMaster $cts_sram_buffer]
foreach {sram old_net} $sram_clocks {
    set tree_nets [list $old_net]
    for {set index 0} {$index < [llength $tree_nets]} {incr index} {
        foreach iterm [[lindex $tree_nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $tree_masters} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend tree_nets [$output getNet]
                }
            }
        }
    }

    # The leaf buffers of that tree: tree buffers that drive a flop
    set clock_pin [$sram findITerm clk]
    set pin_box [$clock_pin getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach net $tree_nets {
        set driver ""
        set drives_flop 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] && [$master getName] in $tree_masters} {
                set driver [$iterm getInst]
            } elseif {[string match SDFH* [$master getName]]} {
                set drives_flop 1
            }
        }
        if {$driver eq "" || !$drives_flop} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $driver
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "clock tree: no leaf buffer on the clock of [$sram getName]"
    }
    set branch_net [[$nearest findITerm A] getNet]

    set name [string map {. _} [$sram getName]]
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_$name]
    set leaf_net [odb::dbNet_create $block clknet_sram_$name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $leaf_net
    $clock_pin connect $leaf_net
    # Left of the pin, which is on the SRAM's west edge; detailed
    # placement moves it onto a free site outside the halo.
    set width [$sram_buffer_master getWidth]
    $buffer setLocation [expr {$pin_x - $width - 2000}] [expr {$pin_y - $pin_y % 270}]
    $buffer setPlacementStatus PLACED
    puts "clock tree: [$sram getName] clocked by [$buffer getName] from [$branch_net getName], the branch of [$nearest getName]"
}

# ----------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_hold_missed $hold_margin
set_dont_use $hold_delay_cells

# Delay cells on paths that hold and setup share cost setup, and the route
# stage would otherwise win it back by buffering far more widely.
repair_timing -setup -setup_margin $setup_margin

# In the test modes the tester drives rst_n against scan_clk, and its release
# reached the synchronizer's reset pins 89 ps inside their removal window,
# whose clock comes through the tree. The flow times rst_n as asynchronous
# and cannot see it, so a chain of delay cells feeds those two pins alone.
set reset_loads {}
foreach inst [$block getInsts] {
    set reset_pin [$inst findITerm RESETN]
    if {[string match {u_reset_sync.stage_*} [$inst getName]] && $reset_pin ne "NULL"} {
        lappend reset_loads $reset_pin
    }
}
if {[llength $reset_loads] != 2} {
    error "reset synchronizer: [llength $reset_loads] reset pins found, 2 expected"
}
set reset_net [[lindex $reset_loads 0] getNet]
lassign [[[lindex $reset_loads 0] getInst] getLocation] reset_x reset_y
set delay_master [[ord::get_db] findMaster $reset_delay_cell]
for {set stage 0} {$stage < $reset_delay_stages} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master reset_delay_$stage]
    [$delay findITerm A] connect $reset_net
    set reset_net [odb::dbNet_create $block reset_delay_net_$stage]
    [$delay findITerm Y] connect $reset_net
    $delay setLocation $reset_x $reset_y
    $delay setPlacementStatus PLACED
}
foreach load $reset_loads {
    $load disconnect
    $load connect $reset_net
}
puts "reset synchronizer: [llength $reset_loads] reset pins behind $reset_delay_stages x $reset_delay_cell"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
    > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/4_cts_hold.rpt
set slice_pins [get_pins u_slice*/*]
report_checks -path_delay max -corner slow -through $slice_pins -group_path_count 10 \
    > $report_dir/4_cts_slices_setup.rpt
report_checks -path_delay min -corner fast -through $slice_pins -group_path_count 10 \
    > $report_dir/4_cts_slices_hold.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $report_dir/4_cts_latency.rpt
write_stage_summary $report_dir/4_cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/4_cts_electrical.rpt

# Netlist and placement parasitics for flat timing
estimate_parasitics -placement -spef_file $build/4_cts.spef
write_timing_netlist $build/4_cts

save_stage
