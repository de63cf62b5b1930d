# ----------------------------------------------------------------------
# picture.tcl
# Picture of the top from its DEF
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. common platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $::env(SLICE_LEF)]] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------

set slices {}
set srams  {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "bpa_slice"} {
        lappend slices $inst
    } elseif {[$master isBlock]} {
        lappend srams $inst
    } elseif {[$inst getSourceType] ne "DIST"} {
        lappend cells $inst
    }
}
if {[llength $slices] != 4 || [llength $srams] != 2} {
    error "picture: [llength $slices] slices and [llength $srams] SRAMs found, 4 and 2 expected"
}

proc box_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / double($dbu)}
    }]
}

# The notch is the northeast quarter of the die box
set die   [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

# The display controls act only while the window is open, so the view is
# set and saved inside gui::show, which runs off screen and closes again.
# Routing and fill are hidden. Highlight groups colour the logic cells
# green, the SRAMs yellow and the slices cyan.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Labels" visible true

    foreach inst $cells {
        gui::highlight_inst [$inst getName] 0
    }
    foreach inst $srams {
        gui::highlight_inst [$inst getName] 1
    }
    foreach inst $slices {
        gui::highlight_inst [$inst getName] 2
    }

    # Labels
    foreach inst $slices {
        lassign [box_um $inst] x0 y0 x1 y1
        add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -anchor center -color white -size 14 [$inst getName]
    }
    foreach inst $srams {
        lassign [box_um $inst] x0 y0 x1 y1
        set owner [lindex [split [$inst getName] .] 0]
        add_label -position [list [expr {$x1 + 3}] [expr {($y0 + $y1) / 2}]] \
            -anchor "left center" -color yellow -size 12 \
            "$owner ([[$inst getMaster] getName])"
    }
    add_label -position [list [expr {$die_x * 0.75}] [expr {$die_y * 0.92}]] \
        -anchor center -color white -size 14 "notch (DMA engine)"

    gui::fit
    save_image -width 880 $::env(PICTURE_PNG)
}
gui::show $view false
