Hold margin, feed points and extra decks
========================================

Four runs followed the frozen layout of commit 64401a4. The first fed the
static IR drop at the chip grid's TopMetal2 crossings, the second rebuilt the
layout with a larger hold margin and ran the whole sign-off on it, the third
ran the kit's extra DRC rules and density rules on the frozen layout, and the
fourth the extra rules on the rebuilt layout.

1 IR drop at the chip grid's crossings
--------------------------------------

Sign-off had fed each supply along the whole length of its TopMetal1 pins,
which leaves out the drop along the straps. The integration notes now ask
for two TopMetal2 straps of the chip grid across the block, at a quarter and
three quarters of its height, and ``scripts/feed_points.py`` writes their
crossings with the block's straps (150 on ``VDD``, 152 on ``VSS``) into the
sign-off configuration. The power and IR checks on the frozen layout read
as follows.

::

    PASS  ir           2 of 2 items passed, 841 s
            note: static, with ideal supplies: VDD at the 150 points of power.sources; VSS at the 152 points of power.sources
    drop/VDD  0.055667 % (at most 3), 0.668 mV at _101154_ (17.495, 392.785)
    drop/VSS  0.0695 % (at most 3), 0.834 mV at _097695_ (1870.6, 480.215)

The drop rose from 0.05% to 0.07%. The TopMetal1 straps at a pitch of
50.4 um carry 88 mW with little loss, so the chip grid's own drop is the
larger share of the 3% limit.

2 Hold margin
-------------

Hold at the fast corner had 21 ps of slack in sign-off, on a host write-data
path into ``u_pose1``. The repair at global route had met its 0.1 ns margin
there, and the routed wires and sign-off's lower wire capacitance at the
fast corner took about 80 ps of it. The hold margin of the repair was raised
to 0.15 ns and every layout stage was run again (commit fe2e925). The figures
before and after are listed in the following table.

===========================  ===================  ===================
Figure                       Commit 64401a4       Commit fe2e925
===========================  ===================  ===================
Setup, func, slow (flow)     +0.492 ns            +0.687 ns
Hold, func, fast (flow)      +0.051 ns            +0.091 ns
Setup, func, slow            +0.381 ns            +0.512 ns
Hold, func, fast             +0.021 ns            +0.056 ns
Setup, shift, slow           +5.821 ns            +5.841 ns
Cell area (sign-off)         1,562,700 um2        1,576,400 um2
Utilization (final)          58.3%                58.7%
Static IR drop               0.07%                0.07%
Power (typical, workload)    88.0 mW              88.0 mW
Router and DRC markers       0 and 0              0 and 0
===========================  ===================  ===================

Setup improved as well, by 0.13 ns in sign-off. The cause was not traced,
and the layout after the tree differs in many places. The worst setup path now runs from an
operand view register of lane 0's fetch to the partial products of
multiplier 2. The worst hold path is still the write data of ``u_pose1``.
The whole sign-off run on this layout ended as follows.

::

    PASS  slack        36 of 36 items passed, 515 s
    PASS  ir           2 of 2 items passed, 1025 s
    PASS  lvs          11 of 11 items passed, 1533 s
    PASS  drc          3 of 3 items passed, 1586 s
    PASS  faults       1 of 1 items passed, 138 s
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks passed on the same layout: a latency of 66 cycles, a shortest
stage of 5.09 ns (the capture row crossing is 3.55 ns and exempt), at most
19 loads on a lane register, a clock skew of 0.203 ns at the slow corner and
all eight scan chains.

3 Extra rules and density
-------------------------

Sign-off leaves out the kit's extra DRC rules in a design of over 10,000
cells, and checks no density unless asked. A separate DRC run on the frozen
layout of commit 64401a4 asked for both, and took 2.4 hours, most of it in
the front-end group of extra rules on one core. All six groups of extra
rules, the front-end and back-end main rules and the well rules found no
marker. The run's verdict lists only density.

::

    FAIL  drc          3 of 15 items passed, 8649 s
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1919.28, 489.51) in inverell_rja
            fail rule/M2Fil.h: 18 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 579.02) in inverell_rja, (1600.00, 579.02) in inverell_rja, (1200.00, 579.02) in inverell_rja and 15 more
            fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1919.28, 489.51) in inverell_rja

The density deck found 77 markers on 12 rules, all of minimum density.
Every global minimum fails except GatPoly's, and the 800 um windows of Metal2 to Metal5
miss their minimum coverage. The block carries no fill, and its TopMetal2 is
left to the chip grid, so density can be met at chip level only (integration
notes, section 7).

===========  ========  ===========
Layer        Block     Kit's range
===========  ========  ===========
Activ        33.0%     35% to 55%
GatPoly      21.0%     >= 15%
Metal1       27.9%     35% to 60%
Metal2       14.3%     35% to 60%
Metal3       19.2%     35% to 60%
Metal4       14.1%     35% to 60%
Metal5       21.0%     35% to 60%
TopMetal1    15.4%     25% to 70%
TopMetal2    0.0%      25% to 70%
===========  ========  ===========

The same deck with the extra rules, without density, was then run on the
layout of commit fe2e925. It also took 2.4 hours and found no marker.

::

    PASS  drc          3 of 3 items passed, 8672 s
