# ----------------------------------------------------------------------
# platform.tcl
# ASAP7 kit paths and libraries by corner
# ----------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ----------------------------------------------------------------------
# Threshold flavours
# ----------------------------------------------------------------------

# LVT first: flops and clock buffers in LVT, RVT where time allows, SLVT on
# the late paths only. The SLVT share is held under a third of the cells.
set vt_flavours {L R SL}

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [lmap vt $vt_flavours { file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef }]

set macro_names {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256}
set macro_lefs  [lmap name $macro_names { file join $lef_dir $name.lef }]

# Cell layouts and the layer map for the GDS. The kit's SRAMs have none.
set cell_gds     [lmap vt $vt_flavours { file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds }]
set klayout_tech $platform_dir/KLayout/asap7.lyt

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Corner letters as the kit names them: slow SS, typical TT, fast FF
array set corner_code {slow SS typical TT fast FF}

proc cell_libraries {corner} {
    global lib_dir vt_flavours corner_code
    set code $corner_code($corner)
    set files {}
    foreach vt $vt_flavours {
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_211120.lib.gz
        }
    }
    return $files
}

# The SRAMs have a typical view only; it serves every corner with a 10% derate.
set macro_libs [lmap name $macro_names { file join $lib_dir $name.lib }]

# ----------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------

# DFFHQx4 has no scan twin and the negative-edge flops are not scanned. The
# scan flops and clock gates enter only where the flow puts them. The
# fractional sizes crowd the pins of M1 and M2.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_*
    DFFLQ*_ASAP7_75t_*
    SDF*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}
