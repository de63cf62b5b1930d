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
