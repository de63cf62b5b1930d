# ----------------------------------------------------------------------
# picture.tcl
# Picture of the slice from its DEF
# ----------------------------------------------------------------------

source flow/common/platform.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, SRAMs and pins; the supply straps would hide the placement.
save_image -resolution 0.2 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
