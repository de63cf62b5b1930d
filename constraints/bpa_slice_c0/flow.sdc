# ----------------------------------------------------------------------
# flow.sdc
# Slice constraints for revision C0
# ----------------------------------------------------------------------

# scan_en stays free here, so that the layout buffers it and repairs hold
# on the shift paths against the functional clock.
source constraints/bpa_slice_c0/func_clock.sdc
source constraints/bpa_slice/derates.sdc
source constraints/sram/bpa_slice.sdc
source constraints/bpa_slice/drive.sdc
source constraints/bpa_slice_c0/interface.sdc

# Hold at the SRAMs
# Hold at the backing SRAMs' address pins fell 7 ps from the global routes
# to the routed slice once the SRAMs' hold checks were derated, where the
# flow allows 3 ps for all ends. The layout therefore repairs hold at the
# SRAMs against 7 ps more than the clock's 8 ps of uncertainty. Sign-off
# keeps the clock's own figure.
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
    if {[lsearch -exact {clk rclk wclk} [get_property $pin lib_pin_name]] >= 0} {
        lappend sram_clock_pins $pin
    }
}
set_clock_uncertainty -hold 15 $sram_clock_pins
