# ----------------------------------------------------------------------
# 2_pdn.tcl
# Top power grid: rails, straps over slices, die mesh
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_db $::env(STAGE_INPUT)

# Supplies of cells, SRAMs and slices
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Die grid
# ----------------------------------------------------------------------

# Rails and M5/M6 straps feed the top logic and stop at the slices, whose
# obstructions cover M1 to M6. M7 runs over everything at a fixed pitch and
# lands on the slices' M6 pins; M8 and M9 carry the supply from the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn_m5_width -spacing $pdn_m5_spacing \
    -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid top -layer M6 -width $pdn_m6_width -spacing $pdn_m6_spacing \
    -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width -spacing $pdn_m7_spacing \
    -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid top -layer M8 -width $pdn_m8_width -spacing $pdn_m8_spacing \
    -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid top -layer M9 -width $pdn_m9_width -spacing $pdn_m9_spacing \
    -pitch $pdn_m9_pitch -offset $pdn_m9_offset

# The kit's default via arrays break cut spacing above M6: hold them to a pitch
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $pdn_cut_pitch_m8

# ----------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------

# Slices join the M7 straps at their M6 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells bpa_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $pdn_cut_pitch_m6

# SRAM supply pins lie on M4 across the macro and meet the M5 straps
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells {fakeram7_64x256 fakeram_256x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

source $flow_dir/../common/via_pads.tcl
odd_height_via_pads

save_stage
