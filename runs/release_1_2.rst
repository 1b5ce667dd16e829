Release 1.2
===========

Release 1.2 changes one function of release 1.1: the observation FIFO is
emptied after a reset of either domain by a clear sequence, a four-phase
handshake between the domains that waits for both clocks (Inverell-RJA
Interface, section 6.2), where release 1.1 counted edges of each side's own
clock. The change is made as a functional ECO on release 1.1's routed
layout. ``make`` rebuilds release 1.1's final database from the frozen
sources, the RTL and testbench changes stand as patches in ``eco/`` that
make applies to a copy, and the ECO runs as scripted stages on that
database (``make/eco.mk``). The layout was first built and signed off in
the working checkout and then rebuilt from a clean clone of the release
commit (section 8).

The records were completed afterwards, without a change of the design or
the layout, in ``release_1_2_clear.rst``: the orders of the clears found by
the proof are worked through, the bounded check is replaced, the first form
of the sequence is a fault of the ECO configuration and the kit's extra DRC
rules were run on the released GDS. Sections 2 and 9 below give the state
at the release.

1 The fault, shown on release 1.1
---------------------------------

The testbench run ``reset_clocks`` (seed 13) stops or slows each clock
across the other domain's reset, in 111 cases: each clock stopped or slowed
across the other's reset in mid-traffic, a second reset in each phase of the
clear with the other clock stopped, a table read waiting for its bank when a
fabric reset cuts it with ``clk_core`` stopped, every kind of access in the
first cycle after each release, and resets of the minimum length, alone and
together, from a random start. Every result beat is compared with the model,
every response with the interface document, and each case counts stale,
lost, repeated and unknown observations and hung transfers. Run on release
1.1's RTL with the release 1.2 testbench, 88 of the 111 cases fail. The
failing groups, with a line that the bench printed for each, are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Cases
     - Printed
     - Cause
   * - ``clk_core`` stopped across a fabric reset (2 of 2), and slowed to
       160 ns with the reset between two of its edges
     - ``122 failures (stale 1, repeated 0, unknown 96, lost 2)``;
       ``FIFO_STAT bit 16 clear 186.2 ns before the stopped clock ran again``
     - The fabric side cleared its write pointer and the compute side never
       saw the reset; its read pointer ran ahead, so the FIFO looked full
       and garbage was read
   * - ``clk_fabric`` stopped or slowed to 200 ns across a compute reset
       (4 of 4)
     - ``32 failures (stale 32), first: scoreboard: result of observation
       435 ... left after the reset that discarded it``
     - The compute side zeroed its read pointer while the fabric side kept
       the old write pointer, so old entries were read again
   * - Table read waiting for its bank, fabric reset with ``clk_core``
       stopped (8 of 8)
     - ``CTRL read in the first cycle after the release: read 0xe4a71d0b,
       expected 0x00000001``; ``landmark 380 read ac51c2de154353bb,
       expected b12780e5665b0f78``
     - The host port still waited in its table state and, after the
       restart, answered the new request with the old read's word
   * - A second reset during the clear (fabric then fabric, compute then
       fabric, and the later cases of the other two orders)
     - ``FIFO_STAT bit 16 clear ... before the stopped clock ran again``;
       ``stale 4 ... left after the reset that discarded it``
     - As above, once entries are queued between the resets
   * - First cycle after each release (8 of 14), and five minimum-length
       cases
     - ``first write after release high half: answered OKAY, ERROR
       expected``; ``FIFO_STAT 0x00010040 shows 64 free bursts while bit 16
       is set``
     - The answers that release 1.2 specifies, which release 1.1 gives
       otherwise
   * - ``compute reset alone at the minimum length 11``
     - ``1 results still missing``
     - A torn entry after a minimum-length compute reset (observation 470
       with the wrong low half in a fuller trace)

A case with ``clk_core`` slowed to 40 ns first passed on release 1.1: the
trace showed that the clock took the 100 ns reset on three edges, so release
1.1's hold still lined the pointers up. The case at 160 ns, with the reset
placed between two edges, was added and fails with the fault. The cases of a
second reset first passed because the FIFO was empty at the second reset; a
host writer between the resets was added. On release 1.2's RTL all 12 runs
end with ``BENCH PASS`` (``reset_clocks: 111 cases passed, 0 failed``), in
18.8 s of simulation for all of them together.

The sign-off configuration of the ECO keeps the fault: release 1.1's clear,
planted in the patched copy by reversing the RTL patch, must fail the bench,
and does (section 5).

2 The clear sequence and its proof
----------------------------------

The first form of the sequence returned both handshake levels and their
synchronizers to idle when both resets were asserted, as each domain saw
them. The formal proof (``tests/cases/fifo_clear``) found a trace through it
in 70 steps: with resets one step long, the fabric side saw both resets and
dropped its request while the compute side, its clock stopped, kept a
request that it had seen before. The compute side took that request after
the fabric side had finished on a stale acknowledge, and released its
synchronizer of the write pointer while the fabric side cleared the pointer,
so the read side offered an entry past the last one written (the proof's
count of entries fell below zero). That form had passed the bench and a
whole sign-off (run 33). In the release form, ``rst_fabric_n`` raises the
request and holds it up through the reset, the compute reset drops the
acknowledge and clears its synchronizer of the request, and the compute
side's flag holds it until it takes a request seen after its release; no
level is reset by both resets together.

The proof checks two properties with both clocks and both resets free (any
ratio, either clock stopped for any time), a metastable first stage in every
synchronizer and the memories abstracted to a tag per entry: the read side
offers no entry written before the last clear (P1), and the write side
reports no more room than exists, nor takes a low beat without a free entry
(P2). Its harness and assumptions are described in
``tests/cases/fifo_clear/README.rst``. The results are listed in the
following table.

=============================  ===============  ==================================
Task                           Engine           Result
=============================  ===============  ==================================
first form, free resets        abc pdr          counterexample, steps 68 to 87 (P2)
release form, free resets      abc pdr          undecided after 1,800 s (3 runs)
release form, minimum resets   abc pdr          undecided after 3,600 s
release form, 36 steps         smtbmc z3        passes, vacuously
release form, 67 steps         abc bmc3         no violation (45 min, run once)
release form, clear order      abc pdr          2 proved, 3 counterexamples
release 1.1's clear            smtbmc z3        counterexample at step 26 (P1)
=============================  ===============  ==================================

No unbounded proof of the release form finished, which counts as a
failure: it stands in ``signoff/pending`` as undecided. The bounded task
that ``make eco-check`` runs passes but proves nothing, since no entry
reaches the dispatcher before step 44 of any trace. A cover search offers an
entry after each kind of reset at steps 52 to 66, and one run of abc bmc3,
outside make, found no violation of P1 or P2 through step 67 (at most 34
rising edges of each clock) in 45 minutes; that bound holds such cases, but
is bounded only and too slow for ``make eco-check``. The clear order task
finds three orders that the interface document's steps do not describe: the
fabric side clearing its write pointer while the compute side has released
its hold, the compute side clearing its read pointer copy while the fabric
side has released its hold, and the compute side releasing its hold before
the fabric side has answered its last clear, each after a reset pulse of one
side pairs an acknowledge with a request other than its own. In each trace
both pointers are still 0, so none breaks P1 or P2 by itself, which is what
the interface document states for a level read late; the traces were not
worked through further. The clear sequence rests on the bench.

3 The ECO
---------

The ECO runs as the stages listed in the following table, each with its
checkpoint in ``build/eco/flow``. Every stage took under 90 s on 8 threads.

================  ======================================================
Stage             Work
================  ======================================================
synthesis         the patched copy, with the start's synthesis script
cones             ``scripts/eco_cones.py``: every endpoint of the two
                  netlists compared by its function over random values of
                  its leaves, and by the registers of the changed units
                  that it reads
edit              ``scripts/eco_edit.py`` and ``flow/eco_netlist.tcl``: the
                  changed pins cut, the dead cells of the old cones swept,
                  the new cones copied in, their leaves joined to the
                  start's nets, the chains kept in order
placement         ``flow/eco_place.tcl``: the new cells legalized with every
                  start cell locked, each new register clocked from the
                  nearest leaf of its clock with room, a repair confined to
                  the touched nets and new cells, the AHB pin buffers grown
                  where they fit, a buffer beside each one that stays small,
                  the scan-mode net spaced
route             ``flow/eco_route.tcl``: the touched nets routed again in
                  an incremental global route, then detailed routing
antenna to final  the flow's own antenna, fill and final stages
================  ======================================================

The cones of 435 endpoints changed: the AHB slave (193), the FIFO's write
and read sides with their synchronizers, the reset control and four
endpoints of the host port. The edit cut 444 pins, removed 9 registers and
swept 1,049 cells, and added 1,071 cells (21 registers and 5 tie cells among
them); the confined repair inserted 80 cells and took 25 of the new buffers
and one new tie cell out again, and the AHB inputs got 43 buffers.
The ECO's figures against release 1.1 are listed in the following table,
from sign-off's frozen check.

=============================  ===============  ===============  ==========
Figure                         Goal             Run 34           Run 33
=============================  ===============  ===============  ==========
Cells added                    at most 1,250    1,170            1,171
Cells removed                  at most 1,100    1,058            1,058
Cells resized                  at most 5        3                3
Cells moved                    0                0                0
Nets routed again              at most 4,000    3,090            3,098
Registers added and removed                     21 and 9         23 and 9
=============================  ===============  ===============  ==========

The registers removed are release 1.1's pointer and hold copies of the reset
control (``fabric_ptr_q``, ``fabric_hold_q``, ``core_hold_q``, the fabric's
sampled copy of its own reset) and the FIFO's write pipeline, which returns
under new names with the reset that the patch gives it. Every start cell
stayed in place, and the frozen check, with the removed cells and the new
registers under ``except`` (``scripts/eco_except.py``), passed.

The first runs of the ECO decided its form. They are listed in the run table
as runs 26 to 34.

- Run 26 copied the cones by random values alone. Sign-off found 2 slew
  and 8 fanout faults of the new cells and a hold miss of -2.9 ps at the
  fast corner, on the FIFO's write enable into ``u_fifo_lo``. A repair
  confined to the touched nets and the new cells followed.
- Run 27 passed sign-off's timing, but its repair's own legalization had
  shifted three start cells by a site (``fanout22430``,
  ``tie_tree2_0_0_647``, ``u_fifo_read.rptr[7]``), which the frozen check
  found. Every start cell now stays locked through the stage.
- Runs 28 and 29 stopped at the route stage's reset guard: the repair had
  lengthened ``rst_fabric_n``'s string to 13 repeaters, then
  ``rst_core_n``'s to 14, by buffering tree nets that the new loads had
  overfilled. The edit now joins each new load to the nearest tree net with
  room under the fanout limit, and the trees are held from the repair.
- Run 30 failed sign-off's equivalence check: 32 registers' next states
  differed from the resynthesized netlist (the slave's address phase, the
  FIFO's write addresses, the overflow bit), whose cones read the slave's
  new reset qualifier only through terms that random values never switch.
  A cone is now changed also where the registers of the changed units that
  it reads differ.
- Run 31 aimed the confined setup repair at 3.0 ns and ended worse
  (``clk_fabric`` +0.183 ns at the flow's slow corner against +0.731 ns);
  it was dropped. Run 32 gave the small AHB pin buffers a buffer beside
  them (+0.982 ns), but a stamp that missed the chain order left chain 4
  six flops longer than the others, which the floorplan check found.
- Run 33, with the first form of the sequence, gave SIGNOFF PASS (31
  checks) and was superseded by the proof's trace. Run 34 is the release.

4 Findings from reading release 1.1
-----------------------------------

The AHB inputs' setup and the coupling noise ahead of the reset pins have
records of their own (``ahb_input_buffers.rst``, ``reset_noise.rst``), each
with a section on what the ECO did.

The AHB inputs' repair buffers behind the pin buffers fed only the cones
that the ECO changed, so they went with them; the ECO grew three pin buffers
in place and gave 43 a buffer beside them, and the inputs' view setup rose
against release 1.1 (section 7). The buffered ``scan_mode`` net, the only
net ahead of reset pins whose estimated glitch crossed half the supply
(0.506), was routed again at twice the spacing; its estimate is now 0.289,
the worst of 1,850 victims.

5 Sign-off of the ECO
---------------------

The whole sign-off of run 34 in the working checkout, on the ECO's
configuration, gave::

    SIGNOFF PASS inverell_rja-eco: 31 passed; not applicable: rebuilt, levels, record

with the frozen check judged (7 of 7 items), the goals met (7 of 7), the
equivalence of the final netlist with the resynthesized patched RTL proved
(6 of 6 items) and the RTL check against the patched RTL passed (7 of 7,
with 272 of 44,235 compare points on random cycles, as in release 1.1), the
crossings of the clear handshake found (169 crossings), and both faults
caught::

    PASS  faults       2 of 2 items passed

The run renewed ``runs/signoff.csv`` with ``--record``. ``make eco-check``
then passed every own check on the ECO's layout and the patched RTL, among
them the four-state reset simulation and the scan shift simulation of every
chain, and every bad case failed as expected.

6 Before and after
------------------

The ECO's figures against release 1.1 are listed in the following table,
from sign-off's timing reports (worst slack of each path group in
functional mode), the clock check and the sign-off figures of both
releases.

================================  ==================  ==================
Figure                            Release 1.1         Release 1.2
================================  ==================  ==================
``clk_core`` setup, slow          +0.349 ns           +0.349 ns
``clk_core`` setup, typ, fast     +2.074, +2.825 ns   +2.067, +2.822 ns
``clk_core`` hold, slow, fast     +0.363, +0.117 ns   +0.363, +0.117 ns
``clk_fabric`` setup, slow        +3.598 ns           +0.542 ns
``clk_fabric`` setup, typ, fast   +5.859, +7.152 ns   +4.109, +6.083 ns
``clk_fabric`` hold, slow, fast   +0.445, +0.153 ns   +0.480, +0.164 ns
Recovery, slow, fast              +4.548, +6.116 ns   +4.496, +6.097 ns
Removal, slow, fast               +0.697, +0.248 ns   +0.745, +0.260 ns
Bounded crossings, slow           +4.628 ns           +4.477 ns
Shift setup and hold, slow        +5.828, +0.363 ns   +5.730, +0.363 ns
``clk_core`` insertion, slow      1.970 to 2.179 ns   1.970 to 2.178 ns
``clk_core`` skew, slow, fast     0.209, 0.096 ns     0.207, 0.096 ns
``clk_fabric`` insertion, slow    1.113 to 1.149 ns   1.118 to 1.186 ns
``clk_fabric`` skew, slow, fast   0.036, 0.015 ns     0.069, 0.022 ns
Static IR drop                    0.066%              0.066%
Power, typical, workload          87.3 mW             87.4 mW
Cell area                         1,580,422 um2       1,582,304 um2
Cells (sign-off count)            70,693              70,761
Deepest reset string              6                   9
Worst coupling estimate           0.506               0.289
================================  ==================  ==================

The lanes, the compute clock tree and the result link are untouched, so
their figures moved by less than 10 ps. The fabric clock's setup slack fell
by 3.1 ns, to the AHB address phase into the FIFO's free count, because the
new cones come from synthesis sized for its own wire estimate; the confined
repair, which may size only new cells and buffer only touched nets, fixes
what misses its margin of 0.3 ns.

7 Views
-------

The views of run 34 passed the view check (largest difference 8.3 ps,
``res_data[107]`` at the slow corner) and the hand-off SDC check. The
largest changes between the 1.1 and 1.2 views are those of the integration
notes, section 1.2: at the slow corner the AHB inputs' setup rose by up to
3.68 ns (``ahb_haddr[13]``, 4.167 to 7.847 ns) and their hold fell by up to
1.39 ns (``ahb_hwdata[13]``), the read data's clock-to-output rose by up to
0.20 ns (``ahb_hrdata[8]``), ``rst_fabric_n``'s setup against
``clk_fabric`` rose from 0.653 to 1.811 ns, the result link moved by up to
48 ps and the clock insertion of ``clk_fabric`` by 38 ps.

8 Release verdicts
------------------

A first clean clone, of commit 8d48097, with ``build/`` empty and the
locked reference copy beside it, rebuilt release 1.1's final database and
the ECO from nothing in 72 minutes and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 685, recorded as 687 (within 0.02)
    SIGNOFF FAIL inverell_rja-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The record of that commit came from run 33, the ECO's first layout, whose
685 and 687 excepted endpoints differ by more than the record check allows
for a count; the commit message of 8d48097 said that run 33's main figures
would hold, which was not true of this one. ``make signoff`` stopped there,
so ``make eco-check`` was run in the same clone after it: it ran to its end
in 963 s with every own check passing on the ECO's layout and patched RTL
(the scan shift of every chain, the four-state reset simulation, latency,
stages, fanout, clocks, views, hand-off SDC, coupling noise, the bounded
proof) and every bad case failing as expected. The release commit,
83bebc0, carries run 34's record and was cloned again.

A second clean clone, of the release commit 83bebc0, with ``build/``
empty and the locked reference copy beside it, rebuilt release 1.1's final
DEF byte for byte (equal to the clean clone of release 1.1) and the ECO's
final DEF equal to run 34's, and its ``make signoff`` gave::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 791 s
            note: placement: frozen.except allows 1058 changes
            note: clock_tree: frozen.except allows 30 changes
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 192 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja-eco: 32 passed; not applicable: rebuilt, levels

Its ``make eco-check`` then ran to its end with every own check passing on
the ECO's layout and patched RTL and every bad case failing as expected,
and ``make signoff`` ended without an error (its log holds no failed target). ``signoff run
signoff/inverell_rja_eco.toml --release``, started in the same clone once
the sign-off of ``make signoff`` had ended, gave in 2,297 s::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja-eco: 32 passed; not applicable: rebuilt, levels

with nothing open among sign-off's checks. The project's own row in
``signoff/pending``, the undecided proof, stays (section 2).

9 Not run or open
-----------------

- The unbounded proof of the clear sequence did not finish (section 2),
  listed in ``signoff/pending``; the bench stands in, and the 36-step
  bounded run is vacuous. Three orders of the clears that the interface
  document's steps leave out were found by the proof and not worked
  through further.
- The kit's extra DRC rules were not run on release 1.2's GDS; they found
  nothing on release 1.1's (2.5 hours). Sign-off's DRC ran without them,
  as for every release of this size.
- The AHB inputs' setup and the fabric clock's slack are weaker than in
  release 1.1 (sections 6 and 7), though every budget is met.
- The router's own estimate, which reads no coupling from routed wires
  (``reset_noise.rst``), still warns during the ECO's repair that 10 nets
  ahead of reset pins could flip, naming ``reset_tree4_invert_net`` at 0.98
  of the supply; the project's estimate from the extraction finds that net
  at 0.003 and every net below half the supply. No check of sign-off judges
  noise.
- CI was run on a clean clone of the release commit with an empty home
  folder (``.ci/run``: the function checks of the frozen and the patched
  design, the flow to placement, its proof and the early sign-off). It
  passed in 1,516 s, while the clean clone's ``make signoff`` ran beside it
  on the same machine; alone it was not timed.
