# ----------------------------------------------------------------------
# interface.sdc
# Slice port environment and budgets by interface, revision C0
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Budget derivation
# ----------------------------------------------------------------------
# The top registers every slice input and output once on its side, so
# each port path joins one top register and one slice register. At C0
# both sides keep their B1 share of the period: every slice input and
# output carries half the period outside the slice, 555 ps, and the slice
# keeps the rest less the setup uncertainty, 1111 - 39 - 555 = 517 ps
# (B1: 625 and 586 ps at 1250). The split is derived from B1's flat
# paths in the specification, section 16. The top checks its own side
# against the same split with the slice's timing views.
#
# rst_n is the exception. The slice gates every ready and valid output
# with it, so it reaches eleven outputs with no register between, and the
# half-period split leaves such a path less than nothing. The top
# registers each slice's reset once (plan section 6), and that register
# stands at the slice's pin corner, so the top's share of rst_n is its
# clock-to-output and some 50 um of wire, taken as 250 ps whatever the
# period. That leaves 1111 - 39 - 250 - 555 = 267 ps for the gate between
# rst_n and an output (B1: 336 ps), and 822 ps for the reset's own tree.

set outside_max 555
set outside_min 0
set reset_max   250

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------

# A top register input loads each output through the wire to it. The
# drive of the inputs stands in drive.sdc, which the timing views leave
# out.
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# ----------------------------------------------------------------------
# Reset and test control
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max $reset_max   [get_ports rst_n]
set_input_delay  {*}$outside -min $outside_min [get_ports rst_n]

set_input_delay  {*}$outside -max $outside_max [get_ports scan_en]
set_input_delay  {*}$outside -min $outside_min [get_ports scan_en]

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max $outside_max [get_ports scan_in*]
set_input_delay  {*}$outside -min $outside_min [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min $outside_min [get_ports scan_out*]

# ----------------------------------------------------------------------
# Pop and push lanes
# ----------------------------------------------------------------------

set lane_inputs [get_ports {pop_valid pop_pool* pop_tag* push_valid push_pool* push_handle* push_tag* push_last}]
set_input_delay  {*}$outside -max $outside_max $lane_inputs
set_input_delay  {*}$outside -min $outside_min $lane_inputs
set_output_delay {*}$outside -max $outside_max [get_ports {pop_ready push_ready}]
set_output_delay {*}$outside -min $outside_min [get_ports {pop_ready push_ready}]

# ----------------------------------------------------------------------
# Responses and credits
# ----------------------------------------------------------------------

set response_outputs [get_ports {pop_rsp_valid pop_rsp_tag* pop_rsp_handle* pop_rsp_status* push_rsp_valid push_rsp_tag* push_rsp_status*}]
set_output_delay {*}$outside -max $outside_max $response_outputs
set_output_delay {*}$outside -min $outside_min $response_outputs
set_input_delay  {*}$outside -max $outside_max [get_ports {pop_rsp_credit push_rsp_credit}]
set_input_delay  {*}$outside -min $outside_min [get_ports {pop_rsp_credit push_rsp_credit}]

# ----------------------------------------------------------------------
# Line requests, fills and snoops
# ----------------------------------------------------------------------

set line_inputs [get_ports {acq_ready fill_valid fill_pool* fill_data* fill_last fill_dirty fill_wbdone_valid fill_wbdone_pool* snp_valid snp_pool*}]
set_input_delay  {*}$outside -max $outside_max $line_inputs
set_input_delay  {*}$outside -min $outside_min $line_inputs

set line_outputs [get_ports {acq_valid acq_pool* acq_wb snp_ready snp_rsp_valid snp_rsp_pool* snp_rsp_state* snp_dat_valid snp_dat_pool* snp_dat_wb snp_dat_data* snp_dat_last}]
set_output_delay {*}$outside -max $outside_max $line_outputs
set_output_delay {*}$outside -min $outside_min $line_outputs

# ----------------------------------------------------------------------
# DMA refill requests
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max $outside_max [get_ports refill_ready]
set_input_delay  {*}$outside -min $outside_min [get_ports refill_ready]
set_output_delay {*}$outside -max $outside_max [get_ports {refill_valid refill_pool*}]
set_output_delay {*}$outside -min $outside_min [get_ports {refill_valid refill_pool*}]

# ----------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------

set_input_delay  {*}$outside -max $outside_max [get_ports {cfg_valid cfg_write cfg_pool* cfg_data*}]
set_input_delay  {*}$outside -min $outside_min [get_ports {cfg_valid cfg_write cfg_pool* cfg_data*}]
set_output_delay {*}$outside -max $outside_max [get_ports {cfg_ready cfg_rsp_valid cfg_rsp_data*}]
set_output_delay {*}$outside -min $outside_min [get_ports {cfg_ready cfg_rsp_valid cfg_rsp_data*}]
