Release 1.3
===========

Release 1.3 recovers the power that release 1.2 spent beyond its work
(Inverell-RJA Architecture, section 11) on a new layout, with the function
and every cycle at the ports unchanged. Banks of registers that load under
an enable are clocked through gates of their own, each lane gates its
multiplier stages and decode registers by live slots, and the clock tree is
rebuilt for power. Sign-off's workload figure falls from 87.4 mW (release
1.2) and 85.9 mW (baseline layout) to 34.7 mW against the goal of 70.0 mW,
and the idle figure of ``make power-idle`` from 100.5 mW (baseline) to
13.4 mW against 15 mW. The power record is ``power_release_1_3.rst``.

1 One source and the baseline
-----------------------------

Release 1.2's patches were merged into ``rtl/`` and ``tb/`` (commit
f684518), which then equal the locked bench and cases (``signoff lock``:
0 of 37 locked files changed). The ECO configuration was retired; release
1.2 is rebuilt from its own commit 83bebc0. The clear proofs and the FIFO
offers check moved into ``make check``.

The baseline, run 39, is a layout of the merged RTL alone with release
1.2's flow and settings, built in a clean clone of f684518 and signed off
whole. Sign-off gave SIGNOFF FAIL on two items::

    FAIL  electrical   17 of 19 items passed, 1448 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst _074294_/S 2.581 ns (at most 2.507), _088085_/B1 2.581 ns (at most 2.507)
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 683, recorded as 673 (within 0.02)

The five pins hang on the ``scan_mode`` net, a 3.2 mm wire from the pin's
``sg13g2_buf_2`` to loads near the south-east of the centre, which the flow
never repaired because it reads a constant net without slew (1.15 ns in the
flow's view against sign-off's 2.58 ns). The record still held release
1.1's figures. Its clock tree reached the registers at up to 2.715 ns at the
slow corner (sign-off's figure), over the 2.5 ns of the specification's
section 8.1. The baseline's workload power was 85.943 mW and its idle power
100.497 mW; its compute phase alone drew 108.3 mW.

2 The changes
-------------

The plan's changes were made as follows.

- Gated banks (commit 55c37a2). 40 gates: four output-queue pairs, the
  output register, the observation count, 24 camera fields, the
  dispatcher's row and dispatch registers, the host port's request and
  response, and the six SRAM capture rows on a one-cycle copy of their
  read. The ungated registers fall from 3,837 to 711, and synthesis from
  70,767 to 65,911 cells as about 3,100 hold multiplexers go. Banks of
  fewer than 16 registers keep their multiplexers: the arbiter's owner and
  base registers, the FIFO read side's pointers and the host port's state.
- Live slots (commit 674ba83). A live bit per observation in flight, a
  used-and-live bit per multiplier stage that moves only on advancing edges,
  three gates per multiplier, the stage-3 flag select cleared in unused or
  not-live slots, and the decode registers and flag collectors stopped while
  no observation is live. 240 gates and 18 registers more per lane.
- Resets and scan. The observation count's gate, whose registers all have a
  reset, and the sequencer's gates open while the compute reset is asserted;
  the camera fields and capture rows open on their load alone. Every test
  enable is ``scan_en``, and the chains were stitched again by location
  (337 flops in chain 0, 1,896 or 1,897 in chains 1 to 7).
- Clock tree (commit 978feb0 and the clock slew aim in ``tools/``). Section
  3 gives the tries.
- Flow. ``scan_mode`` gets the reset ports' chain of ``sg13g2_buf_16``
  behind its pin buffer (3 repeaters over 2,981 um), which cured the
  baseline's slew failure. The floorplan check takes the gated netlist's
  start of 52.8% in the frozen outline.

The locked bench passed its 12 runs on each change alone and on the two
together, with every port cycle of the banks change compared with the
ungated design's and found equal, at 83.4 observations per 1,000 cycles
and 11,990 cycles.

3 Clock tree
------------

``scripts/tree_cells.py`` (``make tree-cells``) accounts for every tree
cell. On release 1.2's tree the 4,054 cells behind the 214 gates were 2,746
cluster leaves of 3.4 sinks on average, 827 upper-level cells, one
long-wire repeater and 480 cells that only balance delay (0.65 mW); a tree
of fanout 8 below each gate would need 1,410. A gate's registers lie among
other gates' registers over a median box of 200 to 560 um, so few share a
cluster of 60 um, and 191 ``sg13g2_buf_16`` roots behind the gates drew
1.09 mW. The tries on copies of the baseline's placement are listed in the
following table (tree power at full activity from the timer, insertion and
skew at the slow corner at nominal delays, slack of the flow at global
route).

=====================================  ===========  ============  ============  ===========
Try                                    Tree cells   Insertion,    Tree mW       Setup,
                                       (behind)     skew ns       full          hold ns
=====================================  ===========  ============  ============  ===========
60 um, root buf_16 (baseline)          4,777        2.646, 0.132  24.98         0.627, 0.148
                                       (3,909)
150 um                                 2,929        2.230, 0.119  23.65         0.642, 0.136
                                       (2,153)
150 um, root buf_8                     2,869        2.169, 0.131  23.38         0.680, 0.150
                                       (2,048)
150 um, root buf_8, slew aim 0.15 ns   2,881        2.177, 0.173  19.83         0.711, 0.150
                                       (2,155)
Trunk and taps, gate nets listed       5,125        3.001, 1.380  35.70         n/a
                                       (4,202)
=====================================  ===========  ============  ============  ===========

Routed and extracted, the kept setting (150 um, ``sg13g2_buf_8`` roots and
a slew aim of 0.15 ns) read 2.235 ns and 0.244 ns against the baseline's
2.838 ns and 0.228 ns, and 19.50 against 24.78 mW of tree power at full
activity. The trunk and taps were built again on release 1.3's gated
placement (run 40) over the builder's own trees behind the gates, with one
buffer ahead of the centre tap to balance it. The tree up to the gates drew
3.72 mW against 3.56 mW, and the routed layout had 0.336 ns of skew at the
slow corner, over the 0.3 ns target, against 0.225 ns. Setup at global
route was 0.13 ns better with the trunk, but the plan keeps a trunk only for
less tree power, so the builder's tree stays.

4 Checks of the gating
----------------------

``make check-gating`` binds a checker (``tb/rja_gating_assertions.sv``)
into the design under the bench's 12 runs, outside sign-off's bench, which
may not reach inside the design. It models each lane's slot counter, live
history and stage bits from the schedule, and each bank's load from the
module's inputs. Its clauses, their evaluations over the 12 runs (0
failures) and the FAIL line of each planted form of
``tests/cases/gating_forms`` (``make check-gating-case``) are listed in the
following table; the clause names follow rows 20 to 23 of the design
review.

========================  ===========  ===============================  =====================================
Clause                    Evaluations  Planted form                     FAIL line, count
========================  ===========  ===============================  =====================================
Stage registers in stall  151,192      stage enables delayed            ``R20 stall failed 1611 times``
Stage bits in stall       6,717,240    stage bits moved in a stall      ``R20 stages failed 154 times``
Gates during reset        74,283       decode gate without its reset    ``R21 gates failed 45020 times``
Cameras during reset      49,704       camera gates open on reset       ``R21 cameras failed 108480 times``
Flag select               2,255,778    flag select held                 ``R22 failed 2696546 times``
No gate while idle        37,298,725   decode gate without live term    ``R23 idle failed 3842140 times``
Output queue pairs        1,128,544    pair gate a cycle late           ``bank pairs failed 14939 times``
Dispatcher banks          564,272      observation gate always open     ``bank dispatcher failed 282254 times``
========================  ===========  ===============================  =====================================

The output register, host port, table and FIFO capture rows and the
observation count have bank clauses of their own (282,136 to 1,128,400
evaluations) without a planted form; a mutant of each is killed below.
Two planted forms are faults of sign-off's configuration, since the bench
catches them: the delayed stage enables (R17 of the plan, in the
back-pressure and one other run) and the camera gates opened by the
compute reset (R18, in three runs). Sign-off's faults check passed 5 of 5.

``make check-gating-mutants`` runs 29 mutants of the new enables
(``tests/cases/gating_mutants``) through the bench and the check. The bench
kills 11 and the check all 29; the 18 that only cost power are every
dropped live or reset term of the decode, flag, copy, pack, write and stage
enables and every bank gate held open except the output register, pairs,
response and cameras. The R19 case, 27 observations whose chains end near
the saturation bound before a spare slot or a slot of another observation
(``tests/cases/flag_spare``, ``make check-flag-case``), passes against the
model; copies of the RTL with the flag select held in spare slots fail 22
of 27 observations.

Sign-off's own mutant check sampled 30 mutants of the gated RTL and the
bench killed 28 (93.3%, against 96.7% for release 1.2), with 95.0% of the
control mutants. One survivor, an inverted clock pin of a value gate in the
reciprocal unit, survived in release 1.2 as well. The other, lane 1's
request registers of the bank arbiter loaded in every cycle, lies in logic
that release 1.3 did not change and entered the sample because the sample
follows the RTL. It is not equivalent: the arbiter proof now asserts that
every grant serves the bank and address of the observation that the lane's
fetch took, proves it by k-induction, and the mutant fails it at step 6,
where lane 1's pose request waits behind lane 0's fetch on the same bank
while the FIFO head moves on (``make check-arbiter-proof-case``). The locked
bench cannot take a new case, so sign-off's score stays 93.3%.

5 Release layout
----------------

Run 40 is the gated design's layout; run 41 rebuilt it from commit 06f48f1,
byte-identical in its final DEF, and signed it off whole with the record
renewed::

    PASS  power        4 of 4 items passed, 566 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: frozen, rebuilt, levels, record

The figures of release 1.2 (run 34), the baseline (run 39) and release 1.3
(run 41) are listed in the following table, from sign-off unless the row
names a check of the project.

==========================================  =============  =============  =============
Figure                                      Release 1.2    Baseline       Release 1.3
==========================================  =============  =============  =============
Power, workload, typical (sign-off)         87.449 mW      85.943 mW      34.672 mW
of which clock network                      24.400 mW      23.212 mW      8.585 mW
Power, compute phase (power-workload-busy)  n/a            108.254 mW     82.355 mW
Power, idle (``make power-idle``)           n/a            100.497 mW     13.410 mW
Setup, ``clk_core``, slow                   +0.349 ns      +0.320 ns      +0.465 ns
Setup, ``clk_fabric``, slow                 +0.542 ns      n/a            +3.312 ns
Hold, fast                                  +0.117 ns      +0.089 ns      +0.097 ns
Recovery, slow; removal, fast               +4.496, 0.260  n/a            +4.224, 0.240
Clock insertion, slow (check-clocks)        1.970-2.178    up to 2.838    2.146-2.371
Clock skew, slow and fast (check-clocks)    0.207, 0.096   n/a            0.225, 0.093
Clock slew at register pins, typical        79.5 ps        66.9 ps        99.7 ps
Static IR drop, worst rail                  0.066%         0.074%         0.038%
Cells (synthesis, sign-off's count)         70,761         70,761         66,020
Cell area                                   1,582,304 um2  1,571,483 um2  1,519,821 um2
Registers                                   13,573         13,573         13,615
Clock gates                                 214            214            280
Throughput, latency (bench)                 83.4, 66       83.4, 66       83.4, 66
Mutants, all and control                    96.7%, 95.0%   96.7%, 95.0%   93.3%, 95.0%
Coverage, lines and branches                99.4%, 97.7%   99.4%, 97.7%   99.4%, 98.1%
Stage report, shortest lane stage           5.34 ns        n/a            5.53 ns
Fanout of lane registers, most loads        19             n/a            19
DRC, LVS                                    0, clean       0, clean       0, clean
==========================================  =============  =============  =============

Four figures are below release 1.2's, for these reasons.

- Hold at the fast corner, +0.097 ns, is the scan input ``scan_in[1]`` to
  the first flop of its chain, a stage-1 register of multiplier 2, whose
  clock now passes the stage gate and its own tree 90 ps after the port's
  reference register. Every path inside the block has at least +0.124 ns;
  release 1.2's worst, +0.117 ns, was inside the block. The hold margin of
  the repair is unchanged.
- The skew of ``clk_core`` at the slow corner, 0.225 ns against 0.207 ns,
  within 0.3 ns: 280 gated trees are balanced now, where release 1.2 kept
  3,837 registers on ungated leaves.
- Recovery and removal of the reset pins, +4.224 ns and +0.240 ns against
  +4.496 ns and +0.260 ns: a new placement of the reset trees.
- Sign-off's mutant score, section 4.

The stage report's shortest stage under the 60% floor is lane 0's record
fill, 5.53 ns, and the exempt capture-row crossing takes 4.28 ns (4.09 ns in
release 1.2), since the capture rows are now clocked through their gates.
The baseline's tree reached its registers at up to 2.838 ns at the slow
corner (an extraction of the tree tries; sign-off's mean 2.715 ns), over
the 2.5 ns target, which release 1.3's tree meets.

6 What failed or went unchecked
-------------------------------

- The baseline failed sign-off on the ``scan_mode`` slew and its record,
  and its ``make check`` was not run; its clocks, stages and fanout were not
  checked by the project's scripts.
- The compute-phase figure starts at a fixed 192.0 us of the workload run;
  sign-off's figure, which the goal judges, averages the table loads too,
  so it lies well below the plan's estimate of 64 to 68 mW.
- The tree tries were judged by the flow's slack and the timer's tree power
  at full activity, and only the kept setting and the trunk were routed.
- ``make check-gating`` names the gates that open on reset and the gates
  allowed to run while idle by instance path, judges no decode gate between
  the dispatcher's answer and slot 0, and reads the same schedule package as
  the RTL. The scan test enable is 0 in every run.
- The unbounded proof of the FIFO clear's P1 and P2 stays undecided
  (``signoff/pending``), as in release 1.2.

7 Verdicts
----------

Run 41, the whole sign-off in the working checkout, gave SIGNOFF PASS with
the record renewed (section 5). The release commit 3bfb62c was then cloned
with ``build/`` empty and the locked copy beside it (run 42), and its
``make signoff`` (8 threads) rebuilt the layout: the final DEF is
byte-identical to run 41's, and the GDS equal to it by ``strmcmp`` (the
files differ only in their time stamps). Its sign-off gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 122 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja: 31 passed; not applicable: frozen, rebuilt, levels

and ``make check`` then ran to its end with every own check passing (scan
shift, four-state reset, latency 66, stages, fanout, clocks, floorplan,
views, hand-off SDC, feed points, coupling noise with a worst peak of
0.265 of the supply, idle power 13.410 mW, the clock gating's 12 runs with
every clause evaluated, the spare-slot flag case, the arbiter proof with
the request property, the clear lemmas 7 of 7 and 30 of 30 twice, the reach
cases and the FIFO offers) and every bad case failing as expected (24 of
them, the nine planted forms of the gating among them). The log holds no
failed target; the run took 69 minutes beside the ``--release`` run and the
extra DRC rules. The 22 hand-off files match their manifest (commit
3bfb62c).

``signoff run signoff/inverell_rja.toml --release`` in the same clone gave
SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, levels) in 30
minutes, with faults 5 of 5 and record 18 of 18; the project's own pending
row (the undecided proof of the clear) stays.

The kit's extra DRC rules ran on the release GDS (run 43: a copy of the
configuration with ``extra_rules = true``, the DRC check alone, on the GDS
of run 41, equal to the clean clone's by ``strmcmp``) to completion::

    PASS  drc          3 of 3 items passed, 6452 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Every group ended with no marker: front end (41 categories), back end
(540), wells (9) and the six extra groups (179, 1, 1, 1, 2 and 88
categories); the first extra group took 6,081 s of the run. The memories
are the kit's black boxes, and density was not checked.

``.ci/run`` on a clean clone of commit 32da9c0 with an empty home folder
passed in 412 s, with only the extra DRC rules running beside it on one
core: the lock, design, bench, coverage and mutant checks, the flow through
placement with its constraint and floorplan checks, the equivalence of the
placed netlist with the RTL (15 s and 2 s) and the early sign-off.
