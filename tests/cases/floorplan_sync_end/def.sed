# The last flop of chain 1 is an operand record register of lane 0's fetch.
# Its data pin, moved onto the output of a clk_fabric register, makes it
# sample the other domain like the first stage of a synchronizer, on which
# no chain may end.
s/ ( u_lane0\.u_fetch\.g_field\\\[7\\\]\.g_record\\\[1\\\]\.data_q\\\[12\\\]\$_DFF_P_ D )//
s/( u_fifo_write\.hi_din\\\[11\\\]\$_DFFE_PP_ Q )/& ( u_lane0.u_fetch.g_field\\[7\\].g_record\\[1\\].data_q\\[12\\]$_DFF_P_ D )/
