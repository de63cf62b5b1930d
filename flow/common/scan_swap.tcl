# ----------------------------------------------------------------------
# scan_swap.tcl
# Plain flops to scan flops by database edit
# ----------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of its flavour, under its own name and
# on its own D, CLK and QN nets. SE joins the scan enable port, and SI is
# left open until the chains are stitched by location. The kit's scan
# flops have no asynchronous reset, so a flop with one stays as it is and
# is reported.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    set enable_port [$block findBTerm $scan_enable]
    set enable_net  [$enable_port getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $scan_enable]
        $enable_port connect $enable_net
    }

    set swapped 0
    set kept    {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} {
            if {[string match DFF* $master_name]} {
                lappend kept "[$inst getName] ($master_name)"
            }
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $enable_net
        incr swapped
    }

    puts "scan swap: $swapped flops now scan flops, [llength $kept] other flops kept"
    foreach entry $kept {
        puts "scan swap: kept $entry"
    }
    return $swapped
}
