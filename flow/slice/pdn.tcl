# ----------------------------------------------------------------------
# pdn.tcl
# Slice power grid with supply pins on M6
# ----------------------------------------------------------------------

source flow/common/open.tcl
source flow/slice/settings.tcl

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails on M1 and M2 along the rows, straps on M5 and M6. The top's M7
# straps land on the M6 straps, which are the slice's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------

# The SRAMs' supply pins run across them on M4. The core's M5 straps, one
# pair every 5.4 um, met a line SRAM once or twice, and the vias there
# dropped 2.4% of the supply at 3 mW. Each SRAM therefore gets M5 straps of
# its own at a finer pitch, joined to its M4 pins and to the M6 straps.
# At 1.08 um and the core's width of 0.12 um the drop was still 0.9%, most
# of it in the single cut of each M4 to M5 crossing; straps twice as wide
# take two cuts at every crossing.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeram_256x64} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_m5_width -spacing $m5_spacing \
    -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

source flow/common/via_pads.tcl
odd_height_via_pads

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORT_DIR)/grid_$net.rpt
}

save_stage
