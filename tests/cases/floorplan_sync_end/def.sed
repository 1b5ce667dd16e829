# The last flop of chain 1 holds a constant, its data and reset pins tied.
# Cut from its reset tie, it looks like the first stage of a reset
# synchronizer, on which no chain may end.
s/ ( u_lane0\.g_mult\\\[3\\\]\.u_mult\.partial_q\\\[2\\\]\\\[25\\\]\$_DFF_P_ RESET_B )//
