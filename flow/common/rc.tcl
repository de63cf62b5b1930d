# ----------------------------------------------------------------------
# rc.tcl
# Wire resistance and capacitance for estimates
# ----------------------------------------------------------------------

# The kit's layer values, read in place
source $platform_dir/setRC.tcl

# The kit estimates clock wires at 51 ohm/um, where the tree runs on M5
# with 19, so clock wires take M5's own values.
set_wire_rc -clock -layer M5

read_extraction_rules $platform_dir/rcx_patterns.rules
