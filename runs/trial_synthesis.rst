Trial synthesis of the sizing parameter
=======================================

The whole block was synthesized at the slow corner (1.08 V, 125 C) with
``LANE_MULTIPLIERS`` at 4, 5 and 6, from the RTL and the functional
constraints, before scan insertion. The counts below are read from the
synthesis logs of that run. Logic cells leave out buffers and tie cells, as
the specification's size limit counts them.

The results are listed in the following table.

=====  ========  ==========  ===========  =========  ===========  ==============
M      Cells     Buffers     Logic cells  Registers  Clock gates  Area (um2)
=====  ========  ==========  ===========  =========  ===========  ==============
4      79,075    6,196       72,879       13,231     310          1,846,866
5      72,764    4,922       67,842       13,483     280          1,798,578
6      81,476    5,389       76,087       14,927     316          1,942,844
=====  ========  ==========  ===========  =========  ===========  ==============

The area includes the six macros (565,255 um2). Every count is far above the
planned 32,000 cells. The plan counted about 8,500 registers, while one
operand record per observation in flight, the value copies of the schedule
and the eight-beat output queue need over 13,000. The value nearest the
planned count in this first run was M = 5.

The estimated worst slack of the synthesis at M = 5 was -1.63 ns, on a path
from ``rst_fabric_n`` into the compute read pointer, and about 0 ns on the
multiplier paths, whose stages took about 7.0 ns. Both are followed up at
placement.

A second trial synthesis was run on the finished lane, in which the schedule
search at M = 4 keeps fewer operand inputs, copies and record bits, and in
which register replicas are kept. Its counts are listed below.

=====  ========  ==========  ===========  =========  ===========  ==============
M      Cells     Buffers     Logic cells  Registers  Clock gates  Area (um2)
=====  ========  ==========  ===========  =========  ===========  ==============
4      69,103    4,773       64,330       12,641     214          1,728,642
5      77,346    5,370       71,976       13,587     226          1,845,521
6      84,931    5,541       79,390       14,849     248          1,969,005
=====  ========  ==========  ===========  =========  ===========  ==============

M = 4 now comes nearest the planned count and is chosen. Its schedule has a
latency of 54 cycles from slot 0, so the FIFO read to first beat takes 66
cycles, within the bound of 72. The testbench's workload run at M = 4
measured 83.4 observations per 1,000 cycles against the bar of 75.0, and all
ten runs passed.
