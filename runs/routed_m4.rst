Routed layout at four multipliers per lane
==========================================

The finished lane at four multipliers per lane, with the replicated control
registers and the lane's clock gates open during reset, was taken to GDS in
about 9 minutes on 8 threads. The fixes from the first routed layout were in:
port diodes named without brackets, a setup margin of 0.3 ns in repair,
resets held inactive in shift, and port budgets for every mode. The whole
sign-off was run on this layout, and then again on the same layout rebuilt
from the commit that froze the outline.

The figures of the two runs are listed in the following table.

===========================  ========================  ========================
Figure                       First sign-off run        Run on the frozen commit
===========================  ========================  ========================
Setup, func, slow            +0.381 ns                 +0.381 ns
Hold, func, fast             +0.021 ns                 +0.021 ns
Setup, shift, slow           +5.821 ns                 +5.821 ns
Router and DRC markers       0 and 0                   0 and 0
Static IR drop               0.05%                     0.05%
Power (typical, workload)    88.0 mW                   88.0 mW
Failed checks                exceptions, record        none (SIGNOFF PASS)
===========================  ========================  ========================

The first run failed ``exceptions`` only because the constraints were edited
while it ran: the bound on ``rst_core_n`` moved from the shared to the
functional constraints, so the line numbers it read no longer matched the
exceptions it had timed. The early sign-off run on the new constraints
passed the same check. ``record`` failed because no record of figures
existed yet, and the second run was made with ``--record``.

The flow's own final report read +0.492 ns of setup at the slow corner and
+0.051 ns of hold at the fast corner, with nominal RC. Sign-off read 0.11 ns
less setup with its 12% higher wire capacitance, within the 0.3 ns that the
repair now keeps. The worst setup path runs through stage 1 of a multiplier,
from an operand-select register of the sequencer to the partial products.

On the same layout the own checks measured a latency of 66 cycles, a shortest
stage of 5.07 ns (lane 0's block exponent, 67.6% of the period; the capture
row crossing is 3.71 ns and exempt), at most 19 loads on a lane register, a
clock skew of 0.195 ns at the slow corner and a utilization of 58.3%. The scan
shift simulation passed on all eight chains (332 and 7 of 1,889 to 1,890
flops).

The verdict of the run on the frozen commit read as follows.

::

    PASS  slack        36 of 36 items passed, 472 s
    PASS  ir           2 of 2 items passed, 1244 s
    PASS  lvs          11 of 11 items passed, 1879 s
    PASS  drc          3 of 3 items passed, 1997 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inverell_rja: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
