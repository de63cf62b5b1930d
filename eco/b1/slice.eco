# ----------------------------------------------------------------------
# slice.eco
# B1 patch of the slice over the B0 netlist
# ----------------------------------------------------------------------

# Line state of the pool on the header's slow port. The B0 netlist has no
# net for it: its reduction over the pools is folded into the AOI21 at
# the data input of the configuration answer, whose AND term is the
# state bit's complement.
state = {bit: ~term("u_egress.cfg_rsp_data[%d]$_DFF_P_" % bit, "A1", "A2") for bit in (1, 2)}
held = ~state[2] & state[1]

# A backing row on its way to the pool under evaluation
same_pool = all_of(~(reg("u_backing.refill_pool[%d]*" % bit) ^ reg("u_egress.scan_ptr[%d]*" % bit))
                   for bit in range(6))
in_flight = reg("u_backing.refill_busy*") & same_pool

new_register("u_egress.eval_full$_DFF_P_", ~held | in_flight)

# The evaluation's count reads as 15 while the new bit is set
or_loads("u_egress.eval_count[*]*", "u_egress.eval_full$_DFF_P_")
