# ----------------------------------------------------------------------
# cts.tcl
# Slice clock tree, hold and setup repair
# ----------------------------------------------------------------------

source flow/common/open.tcl
source flow/slice/settings.tcl
source flow/common/reports.tcl
source flow/common/repair.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would give the twelve SRAMs a macro tree of their own,
# clocked well before the flops around them. Their clock pins leave the
# clock net while the tree is built and join the register tree afterwards.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

# The root sits at clk on the north edge near the northeast corner. Clock
# wires are estimated on M5 (rc.tcl), where the tree is routed.
clock_tree_synthesis \
    -root_buf                     $cts_root_buffer \
    -buf_list                     $cts_buffers \
    -sink_clustering_size         $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[clock_tree_limits $cts_max_skew $cts_max_slew]

# ----------------------------------------------------------------------
# SRAMs onto the register tree
# ----------------------------------------------------------------------

# Leaf nets are the tree's nets that reach flop clock pins of the ungated
# clock. Each SRAM gets a buffer of its own beside its clock pins, driven
# from the net that drives the nearest leaf buffer, so that it is clocked
# like the flops under that leaf. A leaf net itself would take the wire
# to the SRAM and clock its flops late. The line SRAMs' inputs need 50 ps
# of hold and their read data has time to spare, so their buffers are fed
# from higher up the tree (cts_sram_advance levels), which clocks them
# early and saves hold buffers.
proc clock_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDFH* [$master getName]]} {
                set leaf 1
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        if {$leaf && $net ne $root} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc buffer_input_net {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
}

set sram_pins_by_inst [dict create]
foreach iterm $sram_clock_pins {
    dict lappend sram_pins_by_inst [[$iterm getInst] getName] $iterm
}

set leaf_drivers [lmap net [clock_leaf_nets $clock_net] { net_driver $net }]
set buffer_master [[ord::get_db] findMaster $cts_sram_buffer]
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name pins} $sram_pins_by_inst {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach driver $leaf_drivers {
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $driver]
        }
    }
    set leaf_buffer [[lindex $best 1] getInst]
    set parent_net [buffer_input_net $leaf_buffer]
    set master_name [[[[lindex $pins 0] getInst] getMaster] getName]
    for {set step 0} {$step < [dict get $cts_sram_advance $master_name]} {incr step} {
        set driver [net_driver $parent_net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        set parent_net [buffer_input_net [$driver getInst]]
    }

    # The buffer goes just outside the halo, level with the pins; detailed
    # placement makes its place legal.
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    set sram_box [[[lindex $pins 0] getInst] getBBox]
    set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {abs($pin_x - [$sram_box xMin]) < abs($pin_x - [$sram_box xMax])} {
        set buffer_x [expr {[$sram_box xMin] - $halo - [$buffer_master getWidth]}]
    } else {
        set buffer_x [expr {[$sram_box xMax] + $halo}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
        $iterm connect $net
    }
    puts [format "clock tree: %s on clkbuf_sram_%d, fed from %s beside leaf buffer %s %.1f um away" \
        $name $index [$parent_net getName] [$leaf_buffer getName] [expr {[lindex $best 0] / double($dbu)}]]
    incr index
}
detailed_placement

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------

estimate_parasitics -placement
set clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_skew -scenes slow -digits 1 > $::env(REPORT_DIR)/4_cts.skew.rpt
report_clock_skew -scenes fast -digits 1 >> $::env(REPORT_DIR)/4_cts.skew.rpt

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

repair_round $setup_margin $hold_margin $hold_delay_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_placed_timing $::env(REPORT_DIR)/4_cts
report_clock_skew -scenes slow -digits 1 >> $::env(REPORT_DIR)/4_cts.skew.rpt
report_clock_skew -scenes fast -digits 1 >> $::env(REPORT_DIR)/4_cts.skew.rpt
save_stage
