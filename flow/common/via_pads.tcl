# ----------------------------------------------------------------------
# via_pads.tcl
# SRAM supply via pads of an odd track height
# ----------------------------------------------------------------------

# The SRAMs' M4 supply pins are 0.096 um tall, and the grid's M4 to M5
# vias fill that height with two rows of cuts. The SRAMs have no layout,
# so the via's M4 pad stands alone in the GDS, and the deck requires an
# M4 shape's height to be an odd multiple of the layer's width (M4.W.3).
# Two rows of cuts need 0.082 um, so each such via keeps one row in a pad
# one width shorter, which stays inside the pin.
proc odd_height_via_pads {} {
    set block [ord::get_db_block]
    set m4 [[ord::get_db_tech] findLayer M4]
    set width [$m4 getWidth]
    set changed 0
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[$params getBottomLayer] ne $m4} continue

        set rows   [$params getNumCutRows]
        set cut    [$params getYCutSize]
        set height [expr {$rows * $cut + ($rows - 1) * [$params getYCutSpacing] \
                          + 2 * [$params getYBottomEnclosure]}]
        if {$height % $width != 0 || ($height / $width) % 2 != 0} continue

        set target [expr {$height - $width}]
        $params setNumCutRows 1
        $params setYBottomEnclosure [expr {($target - $cut) / 2}]
        $via setViaParams $params
        puts "via pads: [$via getName] M4 pad $height to $target, one row of cuts"
        incr changed
    }
    return $changed
}
