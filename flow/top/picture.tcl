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

# Macros, cells, pins and M7; the lower layers and the M8/M9 mesh are left
# out, since they would hide the cells. The display controls work only
# inside the window, which gui::show opens off screen and closes again.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
        gui::set_display_controls "Layers/$layer" visible false
    }
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible true
    save_image -resolution 0.5 $::env(PICTURE_PNG)
}
gui::show $view false
