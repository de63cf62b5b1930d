# ----------------------------------------------------------------------
# picture.tcl
# Picture of the slice from its DEF
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------

# With PICTURE_SPARES set, spare cells stand apart from the logic, and
# those whose output drives a net (used by a metal fix) apart from the rest.
set show_spares [info exists ::env(PICTURE_SPARES)]
set lines   {}
set backing {}
set cells   {}
set spares  {}
set used    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
        lappend lines $inst
    } elseif {$master eq "fakeram_256x64"} {
        lappend backing $inst
    } elseif {$show_spares && [string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
        set driven 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set driven 1
            }
        }
        if {$driven} {
            lappend used $inst
        } else {
            lappend spares $inst
        }
    } elseif {[$inst getSourceType] ne "DIST"} {
        lappend cells $inst
    }
}
if {[llength $lines] != 8 || [llength $backing] != 4} {
    error "picture: [llength $lines] line and [llength $backing] backing SRAMs found, 8 and 4 expected"
}

proc box_um {box} {
    global dbu
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}

# ----------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# North groups by x and east groups by y, each from its pins' extent
set pin_groups {
    north "pop, push, acq, snp, cfg" {pop_* push_* acq_* snp_* cfg_* rst_n scan_en}
    north "clk"                      {clk}
    north "scan_in, scan_out"        {scan_in* scan_out*}
    east  "fill"                     {fill_*}
    east  "refill"                   {refill_*}
}
set spans   {}
set grouped 0
foreach {edge text patterns} $pin_groups {
    set low  {}
    set high {}
    foreach term [$block getBTerms] {
        set name  [$term getName]
        set found 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set found 1
            }
        }
        if {!$found} continue
        incr grouped
        lassign [box_um [$term getBBox]] x0 y0 x1 y1
        set along [expr {$edge eq "north" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
        if {$low eq "" || $along < $low} { set low $along }
        if {$high eq "" || $along > $high} { set high $along }
    }
    if {$low eq ""} {
        error "picture: no pin of $patterns"
    }
    lappend spans $edge $text $low $high
}
set signals [llength [lmap term [$block getBTerms] {
    if {[$term getSigType] ne "SIGNAL"} continue
    set term
}]]
if {$grouped != $signals} {
    error "picture: $grouped of $signals signal pins in a group"
}

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

# As the top's picture: routing and fill hidden, the logic cells green
# and the SRAMs yellow. The frame leaves room for the pin groups north
# and east of the die.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Labels" visible true

    # With the spares shown the logic stays unhighlighted, so that they
    # stand out.
    if {!$show_spares} {
        foreach inst $cells {
            gui::highlight_inst [$inst getName] 0
        }
    }
    foreach inst [concat $lines $backing] {
        gui::highlight_inst [$inst getName] 1
    }
    foreach inst $spares {
        gui::highlight_inst [$inst getName] 2
    }
    # The used spares are too small to see at this scale, so each is
    # drawn as a region, a square of 4 um around it.
    foreach inst $used {
        gui::highlight_inst [$inst getName] 3
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set region [odb::dbRegion_create $block "used [$inst getName]"]
        odb::dbBox_create $region {*}[lmap value [list [expr {$x0 - 2}] [expr {$y0 - 2}] [expr {$x1 + 2}] [expr {$y1 + 2}]] {
            ord::microns_to_dbu $value
        }]
    }

    # Short names in two lines (u_line and [3] for
    # u_line.g_column[3].u_ram.u_macro), as a line SRAM is too narrow for one
    foreach inst [concat $lines $backing] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^(\w+)\.g_column(\[\d+\])} $name -> owner index]} {
            error "picture: no column in the SRAM name $name"
        }
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        add_label -position [list $x [expr {$y + 1.5}]] -anchor "bottom center" -color white -size 11 $owner
        add_label -position [list $x [expr {$y - 1.5}]] -anchor "top center" -color white -size 11 $index
    }

    # The pins are too small to see at this scale, so each group is drawn
    # as a region, a bar along its stretch just outside the edge.
    foreach {edge text low high} $spans {
        set region [odb::dbRegion_create $block "pins $text"]
        if {$edge eq "north"} {
            set bar [list [expr {$low - 0.5}] [expr {$die_y1 + 0.2}] [expr {$high + 0.5}] [expr {$die_y1 + 1.8}]]
            set position [list [expr {($low + $high) / 2}] [expr {$die_y1 + 2.6}]]
            set anchor "bottom center"
        } else {
            set bar [list [expr {$die_x1 + 0.2}] [expr {$low - 0.5}] [expr {$die_x1 + 1.8}] [expr {$high + 0.5}]]
            set position [list [expr {$die_x1 + 2.6}] [expr {($low + $high) / 2}]]
            set anchor "left center"
        }
        odb::dbBox_create $region {*}[lmap value $bar { ord::microns_to_dbu $value }]
        add_label -position $position -anchor $anchor -color white -size 12 $text
    }

    save_image -area [list [expr {$die_x0 - 2}] [expr {$die_y0 - 2}] [expr {$die_x1 + 22}] [expr {$die_y1 + 11}]] \
        -width 880 $::env(PICTURE_PNG)
}
gui::show $view false
