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
planned count is M = 5, which is therefore chosen. At M = 5 the interval is
20 cycles, so the peak throughput is 100 observations per 1,000 cycles.

The estimated worst slack of the synthesis at M = 5 was -1.63 ns, on a path
from ``rst_fabric_n`` into the compute read pointer, and about 0 ns on the
multiplier paths, whose stages took about 7.0 ns. Both are followed up at
placement.
