# ----------------------------------------------------------------------
# synth.tcl
# gatesyn script: one level to a scan-ready netlist
# ----------------------------------------------------------------------

source flow/common/platform.tcl

set top        $::env(DESIGN_TOP)
set synth_dir  $::env(SYNTH_DIR)
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------
# Libraries: slow corner, the first file sets the units, macros last
# ----------------------------------------------------------------------

read_liberty {*}[cell_libraries slow]
read_liberty {*}$macro_libs
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs

set_dont_use $dont_use_cells

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

set list_file [open $::env(RTL_LIST)]
set sources {}
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file

set box_options {}
foreach module $blackboxes { lappend box_options -blackbox $module }

read_rtl -top $top {*}$box_options {*}$sources

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Registers stay as written, constant and equal ones too, and store the
# value of the source, so that the sign-off register check and the
# equivalence checker pair every register by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Register arrays such as the header file are built from flops.
set_memory_limit 16384

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# The RTL instantiates every clock gate; keep each one, the always-enabled
# ones too, so that the netlist and the RTL gate the same registers.
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -effort high -stages $synth_dir/stages

report_results
report_cell_usage > $synth_dir/cell_usage.rpt
report_estimate -path_count 4 > $synth_dir/estimate.rpt
report_checks -path_count 20 > $synth_dir/checks.rpt

write_netlist $synth_dir/synth.v
write_register_record -flat $synth_dir/registers.tsv
