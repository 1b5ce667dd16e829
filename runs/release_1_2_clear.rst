Release 1.2: Clear Orders, Proof and Extra DRC
==============================================

This record completes the records of release 1.2 (``release_1_2.rst``).
It works through the orders of the two sides' clears that the proof of the
clear sequence had found, gives the proof of the sequence a handwritten
invariant, replaces the bounded check that held no case, puts the first
form of the sequence into the bench and the sign-off's faults, and runs the
kit's extra DRC rules on the released GDS. The design did not change: no
order needed a fix, so no release 1.3 was made and no layout was rebuilt.

1 The clear orders
------------------

The proof's ``protocol`` task asks that every clear and every release of a
hold keep to steps 1 to 5 of the interface document (section 6.2). It
refutes four orders, listed in the following table with the step of the
first trace found. Each follows a reset pulse on one side that pairs a level
with the other side's answer to an earlier request.

=====  ===============================================================  ====
Order  Event                                                            Step
=====  ===============================================================  ====
A      The fabric side clears its write pointer while the compute side  39
       has released its hold
B      The compute side clears its read pointer copy while the fabric   49
       side has released its hold
C      The compute side releases its hold before the fabric side has    36
       answered its last clear
D      The fabric side sees both resets, its copy of ``rst_core_n``     39
       still low, while the compute side has released its hold
=====  ===============================================================  ====

The fourth was not among the three of the earlier task, which asked about
both resets only together with a non-zero pointer. The compute side seeing
both resets while the fabric side's synchronizer runs is proved impossible.

Seven order lemmas (Inverell-RJA FIFO Clear Proof, section 1.1) state what
each order may change, and are proved unbounded by abc pdr with both clocks
and both resets free, and again with the interface's minimum reset lengths
(``make check-clear-lemmas``, 7 of 7 in each, 58 to 111 s). In orders A and
D the compute side's synchronizer of the write pointer reads 0 in both
stages and its read pointer and Gray copy are 0, from before the clear
until the edge after it. In order B the read pointer, its Gray copy and
both stages of the fabric side's synchronizer are already 0. For order C,
a compute side that has popped an entry since the last write pointer clear
and has then held again does not release before the next such clear, and
while nothing has been popped the read pointer copy that the fabric side
samples is 0.

The write pointer itself is not always 0 in order A. The reach task finds
the clear with a non-zero Gray copy of the write pointer at step 64 with
free resets, and one exploratory run with the minimum reset lengths found
it at step 73. In that trace a fabric reset pulse meets a compute side
whose acknowledge of the previous request is still high, the fabric side
takes that acknowledge for the request of its own reset, and it clears a
write pointer of 1, for a beat taken before the reset, while the compute
side has just released its hold and sees the new request one edge later.
The compute side has sampled none of it, which the lemmas prove for every
trace, so the clear discards only beats that the fabric reset discards in
any case. No trace reaches a stale or torn entry or more room than exists
through these orders, and no bench case was written for order A, since
nothing at the pins or in the checkers differs in it. The interface
document, section 6.2, now lists the four orders and what each changes.

On the first form of the sequence the same task refutes five of the seven
lemmas (``make check-clear-lemmas-case``), which is the check's bad case::

    order_clear_edge_unsampled
    order_core_clear_unchanged
    order_fabric_clear_unsampled
    order_read_copy_zero
    order_reopen_cleared

2 The proof of P1 and P2
------------------------

The handshake invariant (Inverell-RJA FIFO Clear Proof, section 1.2) holds
30 handwritten clauses on the levels of the handshake, each side's
clear-wanted flag and hold, every synchronizer stage and the pointers that
a hold clears, grouped by power-up, compute side, fabric side, the state
after a pop and a fabric side that has sampled an acknowledge. abc pdr
proves every clause with free resets (99 s) and with minimum resets (61 to
81 s). The tasks that prove P1 and P2 assume the order lemmas and the
handshake invariant, each proved in its own task (pairs in the proof's
section 2.4), and ``make check-clear-reach`` shows that under both
assumptions an entry is still offered after each kind of reset, space is
reported and order A is reached.

P1 and P2 are still not proved. The three approaches are listed in the
following table.

==  ===========================================  =========================  ==========================
Nr  Approach                                     Engine, bound              Result
==  ===========================================  =========================  ==========================
1   P1 and P2 apart, order lemmas assumed        abc pdr                    undecided after 3,600 s,
                                                                            each of 4 tasks
2   Pointer invariant of 16 clauses on top of    smtbmc yices, k-induction  fails at once on P1; P2
    the handshake invariant                      of depth 3                 alone: no answer in 2,400 s
3   P1 and P2 apart, order lemmas and            abc pdr; ABC's dprove      undecided after 3,600 s,
    handshake invariant assumed                  (pdr 3,600 s)              each of 4 tasks and 2 runs
==  ===========================================  =========================  ==========================

The four tasks of each pdr approach are P1 and P2, each with free resets
and with minimum resets. In the second approach some 25 counterexamples to
induction were worked into the pointer invariant, each a state that the
design cannot reach (a read pointer copy ahead of the pops, a request bit
left high after a pop, an acknowledge with the Gray copy non-zero), until
the solver stopped answering. The clauses on the fabric side's copies of
the read pointer and on the free count are neither proved nor refuted, and
P1 still lacks clauses for the tags of the watched entry. No run found a
counterexample to P1 or P2.

The item stays in ``signoff/pending`` as undecided, with these results.

3 The bounded check
-------------------

``make check-clear-bmc`` is gone from the targets and from ``make
eco-check``. Its 36 steps held no entry offered to the dispatcher, so it
passed without a case. A bound that holds an entry offered after each kind
of reset must reach step 64 (``reach``), and the only run of that length,
abc bmc3 to 67 steps, took 45 minutes, more than ``make eco-check`` allows.
In its place ``make eco-check`` runs the order lemmas and the handshake
invariant (``check-clear-lemmas``, unbounded), their bad case on the first
form (``check-clear-lemmas-case``) and the reach task
(``check-clear-reach``, which fails if any case is not reached), besides
release 1.1's counterexample (``check-clear-proof-case``).

4 The first form in the bench
-----------------------------

The first form's counterexample with the interface's minimum reset lengths
(``spec_resets``, P2 at step 93 in 71 s on the final harness) was replayed
edge by edge in a new case of the bench's ``reset_clocks`` test (``clear
out of step, replayed edge by edge``), with both clocks stopped and every
edge given on a 12 ns grid. Its resets meet the interface document's
section 6.4 in time and in edges, as listed in the following table.

=====================  ======  =======================================
Reset                  Length  Edges
=====================  ======  =======================================
Both                   109 ns  5 ``clk_fabric``, 4 ``clk_core``
``rst_fabric_n``       433 ns  10 ``clk_fabric``
``rst_core_n``         145 ns  7 ``clk_core``, ``clk_fabric`` stopped
``rst_fabric_n``       120 ns  5 ``clk_fabric``
=====================  ======  =======================================

On the first form the design follows the trace to its end and offers entry
0, written before the last clear, for one ``clk_core`` cycle, but the bench's
checks at the pins pass::

    bit 16 fell with clk_core stopped, 0 of 2 entries written then left, none may, 8 new entries once: PASS

The trace's compute reset has cleared ``CTRL.run``, so the dispatcher does
not read in that cycle, and with ``CTRL.run`` forced in a scratch copy no
lane asks for an entry then. The proof's pop is freer than the dispatcher.
The bench therefore gained a white-box checker of the FIFO's offers
(``tb/rja_fifo_assertions.sv`` of the testbench patch), which mirrors P1:
every beat carries the count of clears when it was taken through the write
pipeline, and every entry offered while the compute side is out of reset
must have both halves written after the last clear and must not have been
popped since. The sign-off's bench may not reach inside the design, so the
checker runs in the project's own check ``make check-fifo-offers`` (the
``reset_clocks`` run on the patched RTL), and the fault
``eco_first_clear_form.patch`` of the ECO configuration is judged by that
check. On the first form it prints::

    FIFO offer at 531177.7 ns: entry 0 is stale, low half written at 530805.7 ns, high half written at 530825.7 ns, last clear at 531133.7 ns (write pointer clear)
    FAIL check-fifo-offers: stale entry offered

On release 1.2 it passes (``reset_clocks: 848 results checked, 69 written
entries refused, 0 failures``), and the 12 runs of the bench pass with the
checker compiled in. The checker also stops the two earlier faults
(release 1.1's clear and the held flag kept across a clear), which the
bench's pin checks catch as before. Whether any legal sequence shows the
first form's stale entry at the pins was not settled: a copy of the harness
whose pop needs ``CTRL.run``, set only by a write that the compute side
completes outside its hold, was undecided after 60 minutes with minimum
resets and after 40 minutes with free ones.

5 The kit's extra DRC rules
---------------------------

The kit's extra rules were run on the released GDS, that of the clean clone
of the release commit 83bebc0, by the DRC check alone from a copy of the ECO
configuration with ``extra_rules`` set (in that clone, not committed), on
one core for each group, in 7,406 s::

    PASS  drc          3 of 3 items passed, 7398 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

No group reported a marker, as listed in the following table.

=============  ===================  =======  ======
Rule group     Categories reported  Markers  Time s
=============  ===================  =======  ======
front end      41                   0        753
back end       540                  0        812
wells          9                    0        671
extra, 1st     179                  0        6,994
extra, 2nd     1                    0        667
extra, 3rd     1                    0        1,494
extra, 4th     1                    0        1,496
extra, 5th     2                    0        3,214
extra, 6th     88                   0        1,030
=============  ===================  =======  ======

The memories are the kit's black boxes and are not checked inside, and
density was not checked, since the block carries no fill.

6 Picture of the ECO
--------------------

``runs/eco_cells_release_1_2.png`` shows release 1.2's layout with the units
muted and the ECO's cells drawn over them (``make eco-picture``): the 1,047
cells of the netlist edit in red, the 123 cells that the placement stage
added (pin buffers and repair) in blue and the 21 new registers in yellow,
1,170 cells in all, as the frozen check counts them. They lie in the upper
half of the centre column, around and below the north FIFO half, where the
AHB slave, the FIFO's write and read sides and the reset control sit. Of
the cells that the netlist stage added, 29 are not in the final layout (25
buffers, one tie and three gates that the placement stage's repair took out
again), against the 25 buffers and one tie that ``release_1_2.rst``,
section 3, gives.

7 Power
-------

Where the 87.4 mW of release 1.2 go is recorded in ``power_release_1_2.rst``:
registers 50.2 mW (57%), the clock network 24.4 mW (28%), combinational
logic 11.9 mW and the macros 0.9 mW, at the typical corner on the workload.
The 9,736 registers behind clock gates take 61.6% of the register power, and
the gates of the multipliers and sequencers pass the clock on 99.95% of the
cycles.

8 Verdicts
----------

Run 37 is the whole sign-off of the ECO configuration on run 34's layout in
the working checkout, with the new bench case, the white-box check and the
third fault. It gave in 2,385 s::

    PASS  bench        16 of 16 items passed, 131 s
    PASS  frozen       7 of 7 items passed, 918 s
    PASS  faults       3 of 3 items passed, 217 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja-eco: 32 passed; not applicable: rebuilt, levels

Its figures equal run 34's: setup +0.349 ns, hold +0.117 ns, 70,761 cells,
87.449 mW and 83.4 observations per 1,000 cycles, and the bench's
``reset_clocks`` run now passes 112 cases. ``make eco-check`` then ran to
its end in the working checkout in 1,344 s with every own check passing on
the ECO's layout and patched RTL and every bad case failing as expected,
among them::

    check-clear-lemmas: handshake: All = 30. Proved = 30, exit 0 after 95 s
    check-clear-lemmas-case: the first form breaks the order lemmas as expected
    check-clear-reach: an entry is offered after each kind of reset, space is reported and a clear meets a live compute side, under the assumptions of check-clear-proof
    check-clear-proof-case: release 1.1 fails as expected
    check-fifo-offers: every entry offered in the reset_clocks run was written after the last clear and not yet popped

A clean clone of commit 4434a0d, with ``build/`` empty and the locked
reference copy beside it, rebuilt release 1.1's final DEF and the ECO's
final DEF byte for byte equal to those of the working checkout and of the
release clone of 83bebc0, and its ``make signoff`` ended without an error in
4,002 s::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 846 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 164 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja-eco: 32 passed; not applicable: rebuilt, levels

Its ``make eco-check`` ran to its end with every own check passing and every
bad case failing as expected (the order lemmas 7 of 7 and the handshake
invariant 30 of 30 in 54 to 67 s a task). ``signoff run
signoff/inverell_rja_eco.toml --release`` in the same clone then gave in
2,000 s::

    PASS  faults       3 of 3 items passed, 162 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja-eco: 32 passed; not applicable: rebuilt, levels

with nothing open among sign-off's checks; the project's own row in
``signoff/pending``, the undecided proof, stays.

``.ci/run``, on a clean clone of fde5737
(the last commit of that record) with an empty home folder, passed in
842 s with one or two proof runs of one thread beside it, which is as near
to alone as it was timed. On a clean clone of this record's bench commit it
passed in 882 s, with ``make eco-check`` running beside it.

9 Not run or open
-----------------

- P1 and P2 are not proved (``signoff/pending``, undecided). The pointer
  invariant lacks the distances of the fabric side's read pointer copies in
  the states that a stale acknowledge leaves, the free count, and clauses
  for the tags of the watched entry.
- The first form is caught only by the white-box check of the offers;
  whether a legal sequence shows it at the pins was not settled.
- No bench case was written for order A, since nothing at the pins or in
  the checkers differs in it. Its reach with the minimum reset lengths
  (step 73) came from one exploratory run outside the committed tasks.
- The weaker points of release 1.2 stand (``release_1_2.rst``, section 9):
  the AHB inputs' setup and the fabric clock's slack against release 1.1,
  the reset strings and the ``clk_fabric`` skew.
