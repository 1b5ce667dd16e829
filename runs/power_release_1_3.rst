Power of release 1.3
====================

Release 1.3 of Inverell-RJA draws 34.7 mW at the typical corner (1.20 V,
25 C) on the workload by sign-off's figure, against 85.9 mW for the
baseline layout of the merged RTL and 87.4 mW for release 1.2, and
13.4 mW idle against 100.5 mW for the baseline. The workload figures come
from sign-off's power results: run 39 for the baseline and run 40 for
release 1.3 (Inverell-RJA Runs, release 1.3). The idle and compute-phase
figures come from ``make power-idle`` and ``make power-workload-busy`` on
the same layouts. Every figure rests on the typical corner alone and is an
estimate.

1 Method
--------

Sign-off's figure is the power of the whole workload test (1,000
observations, seed 1, 280.3 us of ``clk_core`` at 7.5 ns) from the
simulator's activity without delays. About 190 us of that run load the
cameras and both tables through the AHB port before the first observation
is written, and the 1,000 results leave in the last 11,990 cycles
(89.9 us). The breakdown of section 2 uses ``make power-breakdown`` on
sign-off's per-instance table.

``make power-idle`` runs the final netlist in a harness of its own
(``tb/rja_idle_tb.sv``): both resets, all 128 keyframes and 512 landmarks,
the four cameras, ``CTRL.run`` set, 8 observations whose 8 results are
matched and taken, and then a window of 2,400 ``clk_core`` and 900
``clk_fabric`` cycles from 230.0 us with the FIFO empty and no AHB
transfer. The window's activity alone goes to OpenROAD's timer at the
typical corner, with the typical Liberty that sign-off reads, the final DEF
and the views' typical extraction. ``make power-workload-check`` runs the
same script on the bench's whole workload run: on release 1.2's layout it
read 87.842 mW against sign-off's 87.449 mW (+0.45%, all of it the views'
extraction; with sign-off's own extraction the gap was -0.003%). The
router's own timer was not used, since it gave about 30% less internal
power in each scan flop on the same inputs (``tools/README.rst``).
``make power-workload-busy`` takes the workload run's activity from
192.0 us on, after the table loads, as a figure of the compute phase.

2 Power by kind
---------------

The power of each kind of cell is listed in the following table (mW). A
register's internal power includes the energy of its own clock pin.

==============  ========  ========  =========  =========  ========  ========
Kind            Base      1.3       Base       1.3        Base      1.3
                workload  workload  compute    compute    idle      idle
==============  ========  ========  =========  =========  ========  ========
Clock network   23.212    8.585     n/a        14.681     23.441    5.729
Registers       50.197    17.566    n/a        39.345     57.057    6.561
Combinational   11.627    7.613     n/a        21.095     19.998    1.118
Macros          0.907     0.907     n/a        7.233      0.001     0.001
Total           85.943    34.672    108.254    82.355     100.497   13.410
==============  ========  ========  =========  =========  ========  ========

The baseline's compute phase was run for its total alone (108.254 mW). In
the baseline the block draws as much idle as working, since the multiplier
and sequencer gates follow the advance enable and an empty interval
recomputes the last observation's operands. In release 1.3 the workload
figure falls by 51.3 mW against the baseline, of which the table-loading
part of the run, now nearly idle, takes the most; the compute phase alone
falls by 25.9 mW (24%), and idle by 87.1 mW (87%).

3 Power by unit
---------------

The power of each group of units is listed in the following table (mW).

==================  ========  ========  ========  ========  ========
Group               Base      1.3       1.3       Base      1.3
                    workload  workload  compute   idle      idle
==================  ========  ========  ========  ========  ========
Clock tree          22.526    7.885     13.774    22.756    5.129
Lane 0 logic        10.005    6.414     13.773    13.279    2.878
Lane 0 multipliers  11.715    4.908     14.579    15.772    0.134
Lane 1 logic        9.960     6.436     13.794    13.160    2.905
Lane 1 multipliers  11.696    4.835     14.355    15.485    0.153
Centre column       16.510    2.086     3.117     17.738    1.456
Fabric side         0.728     0.728     0.808     0.704     0.700
SRAM wrappers       2.697     1.267     7.939     1.605     0.054
Shared              0.105     0.114     0.215     0.000     0.000
==================  ========  ========  ========  ========  ========

The output queue, 9.2 mW of the baseline's workload and 10.3 mW of its
idle power, falls to 0.3 mW and 0.001 mW behind its six gates. In idle,
release 1.3 keeps the two sequencers (2.3 mW each: the slot counters, live
bits and advance enables, which run in every cycle), the tree up to the
gates (3.9 mW) and the ungated control registers of the arbiter, the AHB
slave, the FIFO sides and the reset control (2.9 mW).

4 Registers, gates and the tree
-------------------------------

The registers and the clock network are split in the following table (mW).

=================  =====  ======  ========  ========  ========  ========
Cells              Base   1.3     Base      1.3       Base      1.3
                   count  count   workload  workload  idle      idle
=================  =====  ======  ========  ========  ========  ========
Behind gates       9,736  12,900  30.940    14.839    36.320    3.678
Ungated            3,837  715     19.257    2.727     20.737    2.883
Clock gates        214    280     0.686     0.700     0.685     0.600
Tree behind gates  3,909  2,985   11.476    4.042     11.592    1.261
Rest of the tree   977    357     11.050    3.843     11.164    3.867
=================  =====  ======  ========  ========  ========  ========

The gates pass the clock on the following share of cycles, weighted by
their registers: 0.42 of the baseline's workload cycles and 0.42 of its
idle cycles, 0.12 of release 1.3's workload cycles and 0.026 of its idle
cycles. In release 1.3's workload the 24 multiplier stage gates pass 0.284
of the cycles and the 30 sequencer gates 0.466; over the compute phase
they follow the 85 products of each interval of 96 multiplier slots. In
idle only the slot-counter gates, the local gates and the fetch's pointer
gates pass the clock; every stage, select, decode, value, pack, bank and
capture gate stays shut.

The tree has 3,286 cells in ``clk_core`` against 4,886 in the baseline,
2,985 of them behind the gates (``make tree-cells``). The tree's clusters
of 150 um hold 5.6 sinks on average behind the gates against 3.4 at 60 um,
and 60 cells behind the gates only balance delay against 480 in release
1.2 (121 up to the gates against 38). The net load of
the tree up to the gates is 11.0 pF, 2.1 mW at full activity, and of the
gates and the trees behind them 112.8 pF, 21.7 mW.

5 What was not split
--------------------

Per-pin power within a cell (clock pin against data energy), the energy of
wires against pins, the nets driven by ports (not in the totals), SRAM reads
against writes and glitch power (activity without delays) are not split.
Other corners, other workloads and other idle states (the idle figure holds
for the operand records of the last 8 observations) were not run. The
compute-phase figure starts at a fixed time of the workload run and holds
the last 2 us of table loading.
