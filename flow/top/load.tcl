# ----------------------------------------------------------------------
# load.tcl
# Kit, settings and libraries for the top stages
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/outline.tcl

set kit   $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set_thread_count $threads

proc read_physical {} {
    global kit
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach sram {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
        read_lef $kit/lef/$sram.lef
    }
}

# Slow corner, every Vt, the SRAMs and the slice's view once it exists
proc read_slow_corner {} {
    global kit
    foreach vt {RVT LVT SLVT} {
        foreach library [glob $kit/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
            read_liberty $library
        }
    }
    foreach sram {fakeram7_64x256 fakeram_256x64} {
        read_liberty $kit/lib/NLDM/$sram.lib
    }
    if {[info exists ::env(SLICE_LIB)] && [file exists $::env(SLICE_LIB)]} {
        read_liberty $::env(SLICE_LIB)
    }
}
