# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placed location
# ----------------------------------------------------------------------

# The scan flops are dealt into vertical strips of equal count, one chain
# each, from west to east. A chain runs down the western half of its strip
# and back up the eastern half, so both ends lie at the north edge where
# the scan pins are. Each chain inverts at every flop, as the kit's scan
# flops have only QN. scan_in[i] drives the first SI, each QN the next SI,
# and the last QN drives scan_out[i], whose tie cell is removed.
proc stitch_scan_chains {chains scan_in scan_out {skip {}}} {
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[lsearch -exact $skip [$inst getName]] >= 0} continue
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "scan stitch: $count scan flops for $chains chains"
    }
    set flops [lsort -integer -index 1 $flops]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up    [lsort -integer -index 2 [lrange $strip $half end]]
        set order [lmap entry [concat $down $up] { lindex $entry 0 }]

        # Chain input
        set in_port [$block findBTerm "$scan_in\[$chain\]"]
        set net [$in_port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$scan_in\[$chain\]"]
            $in_port connect $net
        }

        # Flop to flop
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
                $output connect $net
            }
        }

        # Chain output, in place of the constant that the RTL ties it to
        set out_port [$block findBTerm "$scan_out\[$chain\]"]
        set old_net  [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            remove_tie_net $old_net
        }
        $out_port connect $net

        puts "scan stitch: chain $chain has [llength $order] flops"
    }
}

# A net left with only a tie cell driving it goes, with the cell.
proc remove_tie_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
