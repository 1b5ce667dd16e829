Power of release 1.2
====================

Release 1.2 of Inverell-RJA draws 87.4 mW at the typical corner (1.20 V,
25 C) on the workload. The registers take 57% of it and the clock network
28%. The figures below are read from the power results of run 34, the
working sign-off of release 1.2 (Release 1.2, section 5), whose final DEF
is byte-identical to the DEF of the clean-clone release build (Release 1.2,
section 8). The design was not changed and sign-off was not run again.
Every figure rests on the typical corner alone and is an estimate.

1 Method
--------

Sign-off computed the power of each instance with the timer, from the
typical Liberty, the typical extraction of the final layout and the activity
of the simulator's workload run, annotated on all 321,405 pins. That run
simulates the layout's netlist without delays through the whole workload
test (1,000 observations, seed 1, 280.3 us of ``clk_core`` at 7.5 ns). The
per-instance table holds the internal, switching and leakage power of 228,267
instances, and its sum is sign-off's total of 87.449 mW.

Each cell was classed by the unit map on the final DEF, with the Liberty and
LEF views named in the Makefile. A register is a sequential Liberty cell
other than a clock gate. The clock network holds the cells that the unit map
puts in the clock tree (buffers and inverters whose cone reaches a clock pin)
and the 214 integrated clock gates (``sg13g2_slgcp_1``, one in each
``rja_clock_gate`` instance). The macros are the six SRAMs, and fill cells
and antenna diodes are physical (139,042 cells, 4 nW). Every other cell,
tie cells included, is combinational. The four classes agree with sign-off's
own clock, sequential, combinational and macro figures to within 4 nW, which
is the antenna diodes that sign-off counts as combinational.

``make power-breakdown`` writes the figures to
``build/power_breakdown/breakdown.txt`` and fails when the table, a column or
the unit map is missing, or when the classes miss the table's total by more
than 0.1%. ``make check-power-breakdown-case`` gives it a table without its
switching column, which fails as it must::

    FAIL power-breakdown: table tests/cases/power_breakdown_bad/instances.tsv lacks column switching_w

2 Power by kind
---------------

The power of each kind of cell is listed in the following table (mW).

=================  ======  =========  ========  =======  ======  =====
Kind               Cells   Switching  Internal  Leakage  Total   Share
=================  ======  =========  ========  =======  ======  =====
Clock network      5,237   12.471     11.927    0.002    24.400  27.9%
Registers          13,573  1.721      48.506    0.009    50.236  57.4%
Combinational      70,409  8.181      3.716     0.009    11.905  13.6%
Macros (SRAM)      6       0.005      0.901     0.001    0.908   1.0%
Total              89,225  22.377     65.051    0.021    87.449  100%
=================  ======  =========  ========  =======  ======  =====

A register's internal power includes the energy of its own clock pin, and
the clock network's switching power is the load of the clock wires and clock
pins that its cells drive (section 5).

3 Power by unit
---------------

The power of the groups of the layout picture (the Makefile's map groups) is
listed in the following table (mW). A lane's logic is the lane without its
four multipliers. Clock gates count with the unit of their own name, and the
clock tree, which the unit map gives no unit, is a row of its own.

=====================  ======  =========  ======  ======  ======  =====
Group                  Clock   Registers  Logic   Macros  Total   Share
=====================  ======  =========  ======  ======  ======  =====
Lane 0 logic           0.312   7.621      2.104   0       10.038  11.5%
Lane 0 multipliers     0.030   8.228      3.580   0       11.838  13.5%
Lane 1 logic           0.313   7.635      2.090   0       10.038  11.5%
Lane 1 multipliers     0.032   8.190      3.506   0       11.729  13.4%
Centre column          0       16.214     0.327   0       16.541  18.9%
Fabric side            0       0.660      0.108   0       0.768   0.9%
SRAM wrappers          0       1.687      0.088   0.908   2.683   3.1%
Shared by blocks       0       0          0.102   0       0.102   0.1%
Clock tree             23.712  0          0       0       23.712  27.1%
=====================  ======  =========  ======  ======  ======  =====

The largest units are the output queue (9.251 mW, 10.6%), each lane's
sequencer and select replicas (5.925 and 5.927 mW), the camera registers
(3.814 mW) and the eight multipliers (2.830 to 3.045 mW each).

4 Clock gating
--------------

All 214 clock gates are on ``clk_core``. Each drives registers, none is
behind another gate, and the test enable stayed low through the run. The
power of the registers behind gates, the ungated registers and the clock
network is listed in the following table (mW).

=========================  =====  =========  ========  ======  ============
Cells                      Count  Switching  Internal  Total   Of registers
=========================  =====  =========  ========  ======  ============
Registers behind gates     9,736  1.568      29.382    30.957  61.6%
Ungated registers          3,837  0.153      19.124    19.279  38.4%
Clock gates                214    0.133      0.555     0.688
Clock tree behind gates    4,054  6.177      6.305     12.483
Rest of the clock tree     969    6.161      5.067     11.229
=========================  =====  =========  ========  ======  ============

The gates' activity on the workload, with both lanes together, is listed in
the following table. The pulse rate is the gated clock's transitions over
those of ``clk_core``, weighted by the registers behind each gate. The
enable's high time differs from a gate's pulse rate by less than 0.0001.

=====================  =====  =========  ==========  =============  ==========
Gates of               Gates  Registers  Pulse rate  Registers, mW  Tree, mW
=====================  =====  =========  ==========  =============  ==========
Multipliers            8      2,408      0.9995      16.418         6.572
Sequencers             20     1,494      0.9999      10.520         5.191
Jacobian units         58     1,128      0.0620      1.589          0.271
Projection units       34     604        0.0416      0.707          0.112
Fetch records          38     2,438      0.0122      0.633          0.101
Weight units           16     320        0.0416      0.384          0.053
Block packing          12     922        0.0417      0.378          0.120
Reciprocal units       22     302        0.0416      0.178          0.044
Transform units        6      120        0.0416      0.149          0.019
=====================  =====  =========  ==========  =============  ==========

The gates of the multipliers and sequencers follow the lane's advance
enable, which is low only on a stall, and an interval without an observation
still runs (Inverell-RJA Specification, section 3.3). They stayed open in
99.95% and 99.99% of the cycles, as did the two flag gates of the Jacobian
units (12 registers each). The other 184 gates opened in 0.4% to 8.3% of
the cycles (median 4.2%, one cycle in 24), and their 5,810 registers take
3.880 mW and their trees 0.652 mW. The ungated registers sit in the centre
column and on the fabric side: the output queue (1,771 registers,
9.030 mW), the camera registers (660, 3.797 mW), the dispatcher (279,
1.471 mW), the bank arbiter, the host port, the SRAM wrappers and the FIFO.
In each lane, 27 sequencer registers (the advance enable and its copies
among them) and 38 control registers of the fetch are ungated.

5 Not split and not checked
---------------------------

- Sign-off's table gives three figures for each instance and none for a pin
  or a net. A register's clock-pin energy is therefore not parted from its
  data energy, and a clock cell's switching power, which holds the clock
  wires of the typical extraction and the pins that they reach, is not
  parted into wire and pin load.
- Nets driven by the block's input pins (the clocks up to their pin buffers,
  the AHB and reset inputs) belong to no instance. They are in neither the
  table nor sign-off's total.
- Each SRAM has one internal figure, from the kit's Liberty energies weighted
  by the annotated state of its enable pins, so read and write power are not
  split. The six macros leak 1.1 uW together.
- The netlist was simulated without delays, so glitches are absent from the
  activity and the combinational power is low by their share, which was not
  estimated.
- Only the typical corner and one workload run were read. The slow and fast
  corners, idle power and other workloads were not computed, and neither was
  the saving of the clock gates, which would need a run with the gates held
  open.
- A combinational cell takes the unit of the plurality of the endpoints in
  its cone, so logic shared between units is placed by that rule. Two hold
  buffers that drive nothing are unattributed (4 nW). The clock tree is
  split by unit only behind the gates.
- The DEF's identity with the clean-clone build is taken from the release
  record. Here only its SHA-256 was compared with the input that sign-off
  recorded (``15b202ee``).
