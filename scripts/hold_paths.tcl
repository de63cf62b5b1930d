# ----------------------------------------------------------------------
# hold_paths.tcl
# Hold paths of a port register and a register pair
# ----------------------------------------------------------------------

source flow/top/load.tcl

# Routed top, as the final stage reads it
read_db $build/6_final.odb
read_corners
set ::clock_tree_built 1
read_sdc constraints/bpa_top/flow.sdc
set_propagated_clock [all_clocks]
source flow/common/rc.tcl
read_spef $build/6_final.spef

# A CHI input, launched at the reference register of the port budgets
report_checks -path_delay min -corner fast -format full_clock_expanded \
    -to {u_chi_rn.rxsnp_addr_q[18]$_DFF_P_/D}

# Registers of the same clock, for the reconvergence credit
report_checks -path_delay min -corner fast -format full_clock_expanded \
    -from [all_registers -clock_pins] -to [get_pins u_chi_rn.*/D]
