Release 1.3.1
=============

Release 1.3.1 repairs three defects of release 1.3's RTL, at the AHB slave
and at the compute reset, and the reasons of two qualified crossings in the
sign-off configuration, on one new layout. The function, the ports and the
registers are otherwise release 1.3's.

1 Defects and mends
-------------------

**Status read right after a clear of bit 8.** The slave registers HRDATA at
the edge that ends the read's address phase. Bit 8 of ``FIFO_STAT`` came
from ``overflow`` of ``rja_fifo_write``, which the write of 1 to bit 8
clears at the same edge (``overflow_clear`` is formed in the write's data
phase), so a read right behind the clearing write returned the bit still
set. The read now shows ``overflow & ~overflow_clear``. A set cannot fall in
that cycle, since it needs a FIFO beat in the address phase, which the read
occupies. The other state that a fabric-side transfer writes and the next
one can read was read in the RTL for the same cause: the free space, the
full flag and the overflow set are written at the edge that ends the
beat's address phase, the table write buffer at the end of the low half's
data phase before the high half's request is formed, and the table read
buffer at the edge that ends the low half's wait states. Compute-side
registers are reached through the handshake, which starts a transfer only
after the previous acknowledge has fallen. None showed the cause, and only
the status read has a test.

**Refusal after a compute reset.** ``core_want_n`` reaches the fabric side
through ``u_want_sync`` at the second ``clk_fabric`` edge after the
compute side's flag is set. ``fabric_open`` fell one edge later, and
``fabric_usable``, which drives bit 16 and every decision of the slave,
followed it, so the beat whose data phase started at the third edge was
answered OKAY and emptied by the clear. ``fabric_usable`` is now
``fabric_settle[2] & want_sync_n``. The same signal refuses register and
table accesses to the compute side and clears the held flag, so these, bit
16 and the free space of zero also move one edge earlier. The end of the
clear is unchanged, since ``want_sync_n`` is high again before
``fabric_open`` rises.

**Table writes across the compute reset's assertion.** The bank-port
registers of the arbiter take the compute reset at a clock edge, but
``host_take`` came from the host port's ``host_req``, which ``core_hold_n``
cleared between edges. A reset shortly before the granting edge could then
reach the address selects before the enables and write the host's word at a
lane's address. The host port now takes its hold through a two-stage
synchronizer of ``core_open`` (``u_reset_control.u_port_sync``), which the
edge-asserted copy of the compute reset clears, so its request, state and
acknowledge change only at clock edges. In a clear after a fabric reset the
port is held from two edges after the compute side's hold, which the
interface's step 2 of section 6.2 now says. The other inputs of the
bank-port registers were traced in the RTL. The lane requests and
addresses are registers of the arbiter itself. The dispatcher's
``fetch_load``, which the compute reset clears between edges, reaches the
request registers' D pins one level further back (section 4). The FIFO
macros' read enable ``u_fifo_read.ready`` also falls between edges at a
compute reset, which the clear makes harmless, so interface section 6.1
now names the table banks alone.

**Crossing reasons.** The request word loads at the ``clk_fabric`` edge that
raises the request, and the read data at the ``clk_core`` edge that raises
the acknowledge, so neither is stable before its level rises, as the two
reasons said. The receiving side captures the word at least two of its own
edges after it first samples the level, and the constraints bound the
word's delay to one compute period; the configuration now gives that
reason. The other crossing reasons were read again against the RTL and
hold.

2 Tests
-------

``make check-repair`` runs three cases in a harness of their own
(``tb/rja_repair_tb.sv``; the locked bench takes no new case). Each case
was run on the RTL of release 1.3 (commit bf0f757) and on the repaired RTL
(commit cb46cc0). The results are listed in the following table.

==================  ==========================================  ==========================================
Case                Release 1.3                                 Release 1.3.1
==================  ==========================================  ==========================================
``overflow_clear``  HRDATA 0x00000100 in the cycle after the    0x00000000; after a write of 0 the bit
                    clear: FAIL                                 reads set: PASS
``compute_reset``   120 resets across 60 ns, first ERROR at     first ERROR at the third edge in 120 of
                    the fourth edge in 120: FAIL                120: PASS
``table_reset``     172 resets; bank-port register inputs       0 changes between edges (12,303 at
                    changed 465 times between ``clk_core``      edges); addressed word old or new, every
                    edges, in each of the 148 resets before a   neighbour unchanged: PASS
                    grant: FAIL
==================  ==========================================  ==========================================

Each old form is a fault of ``tests/faults`` (``overflow_clear_late``,
``reset_refusal_late``, ``host_request_async``), planted by sign-off's
faults check, which passes when the matching ``make check-repair-...``
target prints its failure line, and by ``make check-repair-case``. In
zero-delay simulation the table case shows no wrong word on either RTL, so
its verdict rests on the white-box checker bound into the arbiter.

The proof of the FIFO clear reads ``rja_reset_control.sv``. Its model now
counts ten free-choice synchronizers (the host port's is the tenth), and
the order lemmas (7 of 7, twice) and the handshake invariant (30 of 30,
twice) were proved again on the repaired RTL, with every reach case
reached. The release 1.1 fault was made again against the repaired RTL.

3 Layout and sign-off
---------------------

Run 44 is a new layout of the repaired RTL with release 1.3's flow and
settings, from synthesis to GDS in under four minutes on eight threads. Its
whole sign-off before the configuration took the three new faults gave
SIGNOFF FAIL on the record alone (685 excepted endpoints, recorded as 683).
Run 45 signed the same layout off with the eight faults and renewed the
record::

    PASS  faults       8 of 8 items passed, 136 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: frozen, rebuilt, levels, record

``make check`` then ran to its end on the same layout with every own check
passing and every bad case failing as expected. The figures of release 1.3
(run 41) and release 1.3.1 (run 45) are listed in the following table, from
sign-off unless the row names a check of the project. Power figures rest on
the typical corner alone and are estimates.

==========================================  =============  =============
Figure                                      Release 1.3    Release 1.3.1
==========================================  =============  =============
Power, workload, typical (sign-off)         34.672 mW      34.162 mW
of which clock network                      8.585 mW       8.063 mW
Power, compute phase (power-workload-busy)  82.355 mW      81.637 mW
Power, idle (``make power-idle``)           13.410 mW      12.994 mW
Setup, ``clk_core``, slow                   +0.465 ns      +0.510 ns
Setup, ``clk_fabric``, slow                 +3.312 ns      +2.241 ns
Hold, fast                                  +0.097 ns      +0.114 ns
Recovery, slow; removal, fast               +4.224, 0.240  +3.813, 0.282
Clock insertion, slow (check-clocks)        2.146-2.371    2.029-2.296
Clock skew, slow and fast (check-clocks)    0.225, 0.093   0.267, 0.108
Clock slew at register pins, typical        99.7 ps        98.3 ps
Static IR drop, worst rail                  0.038%         0.035%
Cells (synthesis, sign-off's count)         66,020         66,046
Cell area                                   1,519,821 um2  1,523,104 um2
Registers                                   13,615         13,617
Clock gates                                 280            280
Throughput, latency (bench)                 83.4, 66       83.4, 66
Mutants, all and control                    93.3%, 95.0%   93.3%, 95.0%
Coverage, lines and branches                99.4%, 98.1%   99.4%, 97.7%
Stage report, shortest lane stage           5.53 ns        5.40 ns
Fanout of lane registers, most loads        19             19
Coupling noise ahead of resets, worst       0.265          0.295
DRC, LVS                                    0, clean       0, clean
==========================================  =============  =============

The two registers of the host port's synchronizer are the only new
registers. Six figures are below release 1.3's, for these reasons.

- Setup of ``clk_fabric``, +2.241 ns, is ``ahb_haddr[1]`` to the free
  count of the FIFO's write side, within the AHB input budget of 10 ns; the
  fabric logic was placed anew.
- Recovery at the slow corner, +3.813 ns, runs from the edge-asserted copy
  of the compute reset to the bank-port registers, over the new placement
  of the reset tree.
- The skew of ``clk_core``, 0.267 ns at the slow corner and 0.108 ns at the
  fast one, is within the targets of 0.3 and 0.15 ns. The insertion is up
  to 0.16 ns shorter than release 1.3's.
- The branch coverage, 97.7%, counts the scan-mode select of the host
  port's hold, which no bench run takes, as one more missed branch.
- The shortest stage under the 60% floor is lane 0's pack exponent,
  5.40 ns (at least 4.5 ns), and the exempt capture-row crossing 4.48 ns.
- The worst coupling noise ahead of a reset pin, 0.295 of the supply,
  stays below half the supply.

The hold figure is now inside the block (a multiplier's partial product to
a scan data pin of the sequencer, +0.114 ns); ``scan_in[1]`` no longer
binds. The one control mutant that survives loads the request fields of
the slave in every state in place of the launch alone. By a reading of the
RTL it reloads the same word during the wait states, since a master holds
HWDATA through them, and changes the word only while the request is low,
when the compute side does not sample it, so no run at the pins can tell
it from the design; it was not proved equivalent.

4 What failed or went unchecked
-------------------------------

- Run 44's sign-off failed on its record, which the changed count of
  excepted endpoints needed renewed; run 45 renewed it.
- The three cases run in zero-delay simulation, so they cannot show
  metastability, and the first ERROR of the compute reset case always
  comes at the third edge. No gate-level run with delays asserted the
  compute reset around a granting edge.
- The white-box checker of the table case computes the bank-port
  registers' next values from the arbiter's signals and must follow the
  arbiter's logic. It does not watch the FIFO macros' read enable.
- The arbiter's lane request registers (``pose_pend``, ``lmk_pend``) load
  ``fetch_load``, which the compute reset clears between edges, and reach
  ``host_take`` in the next cycle. A metastable request register that
  resolves later than the slack of that path could split a host grant
  between the enables and the address. The resolution time is that path's
  slack at the slow corner, several nanoseconds, and no test covers it.
- Only the status read was tested for the first cause; the other
  fabric-side state was read in the RTL.
- The surviving control mutant of sign-off's sample (section 3) is argued
  from the RTL and the bus protocol, not proved equivalent, and no test
  was added for it.
- A table write cut at its grant by a compute reset is performed while its
  high half is answered with ERROR, which interface section 6.1 allows and
  the host cannot tell from a write not performed.
- ``tests/cases/result_timing/lane_phase.patch`` no longer applies to the
  sequencer (it did not apply to release 1.3's either), and no target runs
  that folder.
- The unbounded proof of the FIFO clear's P1 and P2 stays undecided
  (``signoff/pending``).

5 Verdicts
----------

Run 45, the whole sign-off in the working checkout, gave SIGNOFF PASS with
the record renewed (section 3). The release commit 255d6af was then cloned
with ``build/`` empty and the locked copy beside it (run 46), and its
``make signoff`` (8 threads) rebuilt the layout: the final DEF is
byte-identical to run 44's, and the GDS equal to it by ``strmcmp``. Its
sign-off gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 128 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja: 31 passed; not applicable: frozen, rebuilt, levels

and ``make check`` then ran to its end with every own check passing (among
them the three repair cases, the clear lemmas 7 of 7 and 30 of 30 twice,
the reach cases, the FIFO offers, the clock gating's 12 runs, idle power
12.994 mW and a worst coupling peak of 0.295 of the supply) and every bad
case failing as expected (34 such lines, the three planted old forms of
``make check-repair-case`` among them). The log holds no failed target, and
the whole ``make signoff`` took 42 minutes. The hand-off folder holds its
manifest with commit 255d6af.

``signoff run signoff/inverell_rja.toml --release`` in the same clone gave
SIGNOFF PASS (31 passed; not applicable: frozen, rebuilt, levels) in 19
minutes, with faults 8 of 8 and record 18 of 18; the project's own pending
row (the undecided proof of the clear) stays.

The kit's extra DRC rules ran on the release GDS (run 47: a copy of the
configuration with ``extra_rules = true``, the DRC check alone, on the GDS
of run 44, equal to the clean clone's by ``strmcmp``) to completion::

    PASS  drc          3 of 3 items passed, 4320 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

Every group ended with no marker: front end (41 categories), back end
(540), wells (9) and the six extra groups (179, 1, 1, 1, 2 and 88
categories). The memories are the kit's black boxes, and density was not
checked.

``.ci/run`` on a clean clone of the release commit with an empty home
folder passed in 315 s, beside the clean clone's ``make check``: the lock,
design, bench, coverage and mutant checks, the flow through placement with
its constraint and floorplan checks, the equivalence of the placed netlist
with the RTL and the early sign-off.
