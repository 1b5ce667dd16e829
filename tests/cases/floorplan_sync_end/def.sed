# The last flop of chain 1 is a capture register of u_pose0. Its data pin,
# moved onto the output of a clk_fabric register, makes it sample the other
# domain like the first stage of a synchronizer, on which no chain may end.
s/ ( u_pose0\.q\\\[11\\\]\$_DFF_P_ D )//
s/( u_fifo_write\.hi_din\\\[11\\\]\$_DFFE_PP_ Q )/& ( u_pose0.q\\[11\\]$_DFF_P_ D )/
