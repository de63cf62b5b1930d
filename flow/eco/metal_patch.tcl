# ----------------------------------------------------------------------
# metal_patch.tcl
# Functional patch wired onto spare cells
# ----------------------------------------------------------------------

# Input pins of each spare kind for each gate that it can stand in for.
# A NAND2 or NOR2 with both inputs on one net is an inverter, and an
# AOI22 whose B pair stays tied low is a NAND2.
set patch_pins {
    inv   {INV {A}}
    nand2 {NAND2 {A B} INV {A B}}
    nor2  {NOR2 {A B} INV {A B}}
    aoi22 {AOI22 {A1 A2 B1 B2} NAND2 {A1 A2} INV {A1 A2}}
}

proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc patch_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin"
    }
    return $iterm
}

# Spare cells are dont_touch so that no repair takes them; the patch
# lifts that for the moment of each connection.
proc patch_connect {inst_name pin net_name} {
    set iterm [patch_iterm $inst_name $pin]
    set inst  [$iterm getInst]
    set held  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect [patch_net $net_name]
    $inst setDoNotTouch $held
}

proc patch_place {inst_name} {
    set box [[[ord::get_db_block] findInst $inst_name] getBBox]
    list [$box xMin] [$box yMin]
}

# ----------------------------------------------------------------------
# Gates, moved loads and data inputs
# ----------------------------------------------------------------------

# Connects each gate of the patch to its spare cell, moves the loads of
# the nets that the patch takes over and ties the changed data inputs to
# their new nets. Scan inputs stay on the old nets. Returns the spare
# cells used.
proc apply_patch {gates targets} {
    global patch_pins
    set used {}
    foreach gate $gates {
        lassign $gate kind spare spare_kind inputs output
        set pins [dict get [dict get $patch_pins $spare_kind] $kind]
        if {$kind eq "INV" && [llength $pins] == 2} {
            set inputs [list [lindex $inputs 0] [lindex $inputs 0]]
        }
        foreach pin $pins net $inputs {
            patch_connect $spare $pin $net
        }
        patch_connect $spare Y $output
        lappend used $spare
    }

    set block [ord::get_db_block]
    foreach target $targets {
        lassign $target kind where net
        switch $kind {
            data {
                patch_connect $where D $net
            }
            move {
                set old [$block findNet $where]
                set new [patch_net $net]
                foreach iterm [$old getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isOutputSignal] || [$inst getName] in $used} continue
                    if {[[$iterm getMTerm] getName] eq "SI"} continue
                    patch_connect [$inst getName] [[$iterm getMTerm] getName] $net
                }
                if {[llength [$old getBTerms]]} {
                    error "patch: the moved net $where reaches a port"
                }
            }
            default {
                error "patch: unknown target $kind"
            }
        }
    }
    return $used
}

# ----------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------

# Nearest scan flop, not a spare, whose clock pin is on a leaf net of the
# same clock as the register named by clock_like
proc patch_neighbour {spare clock_like} {
    set block  [ord::get_db_block]
    set suffix [regsub {^clknet_leaf_[0-9]+} [[[patch_iterm $clock_like CLK] getNet] getName] {}]
    lassign [patch_place $spare] x y
    set best {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} continue
        set clock [$inst findITerm CLK]
        set scan  [$inst findITerm SI]
        if {$clock eq "NULL" || $scan eq "NULL" || [$clock getNet] eq "NULL" || [$scan getNet] eq "NULL"} continue
        set net [[$clock getNet] getName]
        if {![string match clknet_leaf_* $net] || [regsub {^clknet_leaf_[0-9]+} $net {}] ne $suffix} continue
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name]
        }
    }
    if {$best eq ""} {
        error "patch: no clocked scan flop near $spare"
    }
    lindex $best 1
}

# The spare flop takes the data net, drives its output net, is clocked
# from the neighbour's leaf net and joins the neighbour's chain just
# ahead of it, with its scan enable. Returns the neighbour.
proc connect_spare_flop {spare output clock_like} {
    set neighbour [patch_neighbour $spare $clock_like]
    set clock  [[[patch_iterm $neighbour CLK] getNet] getName]
    set enable [[[patch_iterm $neighbour SE] getNet] getName]
    set chain  [[[patch_iterm $neighbour SI] getNet] getName]

    patch_connect $spare QN  $output
    patch_connect $spare CLK $clock
    patch_connect $spare SE  $enable
    patch_connect $spare SI  $chain
    patch_connect $neighbour SI $output
    puts "patch: $spare clocked from $clock beside $neighbour, ahead of it in its chain"
    return $neighbour
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# Spare cells used and left, instances whose connections changed and
# the nets routed again, against the start of the ECO
proc patch_report {file start used spare_list} {
    set block [ord::get_db_block]
    set was_all [dict get $start connections]
    set changed_nets {}
    set changed_insts {}
    dict for {name pins} [eco_connections] {
        set was {}
        if {[dict exists $was_all $name]} {
            set was [dict get $was_all $name]
        }
        if {$was ne $pins} {
            lappend changed_nets $name
            foreach pin [concat [eco_missing $was $pins] [eco_missing $pins $was]] {
                lappend changed_insts [lindex [split $pin /] 0]
            }
        }
    }
    set changed_insts [lsort -unique $changed_insts]

    set kinds [dict create]
    set left [dict create]
    set in [open $spare_list]
    while {[gets $in line] >= 0} {
        if {[llength $line] != 3} continue
        set name [lindex $line 1]
        set kind [lindex [split $name _] end]
        if {$kind eq "tie"} continue
        dict incr kinds $kind
        if {$name ni $used} {
            dict incr left $kind
        }
    }
    close $in

    set out [open $file w]
    puts $out [format "%-28s %d" "spare cells used" [llength $used]]
    foreach kind [lsort [dict keys $kinds]] {
        set remaining [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]
        puts $out [format "%-28s %d used, %d left" "spare $kind" [expr {[dict get $kinds $kind] - $remaining}] $remaining]
    }
    puts $out [format "%-28s %d" "instances reconnected" [llength $changed_insts]]
    puts $out [format "%-28s %d" "nets with new connections" [llength $changed_nets]]
    foreach name $used {
        puts $out "used $name"
    }
    foreach name $changed_nets {
        puts $out "net $name"
    }
    close $out
}

# The spare list without the cells that the patch used, for the scan check
proc write_spares_left {spare_list used path} {
    set in  [open $spare_list]
    set out [open $path w]
    while {[gets $in line] >= 0} {
        if {[llength $line] == 3 && [lindex $line 1] in $used} continue
        puts $out $line
    }
    close $in
    close $out
}

# Latest clock arrival at every sink of one leaf net, and the spread
# among them, appended to FILE under LABEL. With both corners loaded the
# latest arrival is the slow corner's.
proc report_leaf_skew {net_name file label} {
    set out [open $file a]
    set sinks [lmap iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} continue
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    set arrivals {}
    foreach sink $sinks {
        set arrival [get_property [get_pins $sink] arrival_max_rise]
        lappend arrivals $arrival
        puts $out [format "%-6s %-56s %8.1f ps" $label $sink $arrival]
    }
    set arrivals [lsort -real $arrivals]
    puts $out [format "%-6s leaf %s: %d sinks, arrival %.1f to %.1f ps, spread %.1f ps" $label $net_name \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    close $out
}
