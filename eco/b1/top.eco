# ----------------------------------------------------------------------
# top.eco
# B1 patch of the top over the B0 netlist
# ----------------------------------------------------------------------

# A DESC write with a reserved bit set, seen at its data word: the
# decoder in DATA (1) takes the last word of a packet for the descriptor
# table
state = [reg("u_cfg_decoder.state[%d]$_DFFE_PP_" % bit) for bit in range(3)]
word = lambda bit: reg("u_cfg_decoder.u_in.main_data[%d]$_DFFE_PP_" % bit)
address = lambda bit: reg("u_cfg_decoder.addr[%d]$_DFFE_PP_" % bit)

at_desc = all_of([~address(bit) for bit in range(9, 16)] + [address(8)])
reserved = any_of(word(bit) for bit in range(49, 64))
in_data = ~state[2] & ~state[1] & state[0] & reg("u_cfg_decoder.u_in.main_valid$_DFFE_PP_")
refused = all_of([in_data, word(64), at_desc, reserved])

# Such a write goes to the answer (5) instead of EXECUTE (3), as malformed
# (2). Reset clears the state, so only the bit that the patch sets waits
# for the end of reset.
data("u_cfg_decoder.state[2]$_DFFE_PP_", lambda next_state: next_state | (refused & reg("core_rst_n$_DFF_P_")))
data("u_cfg_decoder.state[1]$_DFFE_PP_", lambda next_state: next_state & ~refused)
data("u_cfg_decoder.status[1]$_DFFE_PP_", lambda next_state: next_state | refused)
data("u_cfg_decoder.status[0]$_DFFE_PP_", lambda next_state: next_state & ~refused)

# Flits that the node owes outside its transaction table and snoop state:
# a snoop in the input register, a data beat read from staging and not
# yet sent. The node's busy term is the input B of the AND2 at the data
# input of txsactive_q. It also reaches the link request and the idle bit
# of STATUS, so all three see the owed flits.
node = lambda name: reg("u_chi_rn.%s*" % name)
owed = any_of([node("rxsnp_flitv_q"), node("dat_header_valid"), node("txdat_flitv_q")])
busy = term("u_chi_rn.txsactive_q$_DFF_P_", "B")
move_loads(busy, busy | owed)

# The link request also stays up for a snoop on the port at the decision.
# The snoop input register takes the port out of reset at its data input.
snooped = term("u_chi_rn.rxsnp_flitv_q$_DFF_P_", "A", "B")
data("u_chi_rn.txlinkactivereq_q$_DFFE_PP_",
     lambda next_request: next_request | (node("txlinkactivereq_q") & snooped))
