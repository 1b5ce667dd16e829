Reset trees, via resistance and clock figures
=============================================

This record follows release 1.0 (run 16). It covers three findings made on
the release layout, the changes that answer them, and the layouts built
with them (runs 17 to 21 of the run table). Each figure names its run.

1 Findings on the release layout
--------------------------------

Sign-off gave the release layout a clock skew figure of 0.322 ns, above
the 0.3 ns of the specification's section 8.1, where ``make check-clocks``
had read 0.267 ns. Sign-off's clock figures are the registers' clock
arrivals at nominal delays with its own extraction of the slow corner: on
run 16 they spread from 2.220 to 2.542 ns. The project's check read two
things differently. It timed both corners with the router's final SPEF,
which is nominal, and it took the late derated arrivals. And the router's
SPEF held every via at 2 ohm: the platform's RC script sets a tenth of the
technology LEF's via resistance, which the database keeps, and sign-off
extracts with the LEF's 20 ohm (22 ohm for contacts). A clock net of run 16
read 417 ohm in the router's SPEF and 634 ohm in sign-off's. The same low
via resistance entered the flow's estimates, its final report and the
corner SPEFs from which the timing views are written.

So the release layout missed the insertion target of 2.5 ns at the slow
corner by 42 ps and the skew target by 22 ps, by sign-off's figures, and
``make check-clocks`` did not judge either target. Its checks of run 16 and
the views' figures rested on vias ten times too light.

The worst setup path of run 16 was the compute reset's recovery check
(+0.354 ns): the reset left its synchronizer through the scan bypass
multiplexer and reached lane 0's fetch registers through 31 buffers, strung
by the timed placement (up to 18 deep already at placement) and lengthened
by the repair. The 11,826 reset pins of the registers without a reset hung
on one tie net with 2,091 repeaters.

2 Changes
---------

- ``flow/trees.tcl``: every reset net that starts at a cell and reaches 64
  reset pins or more gets a tree of clusters of eight by position, built
  after the timed placement and kept from the repair until the timing
  repair at global route is done (specification, section 8.2). The compute
  reset gets four levels (253 ``sg13g2_buf_4``, 32 ``sg13g2_buf_8``, 4 and
  1 ``sg13g2_buf_16``), the tied reset pins 1,479 tie cells. A guard stops
  the placement, global-route and final stages where such a reset reaches
  its pins through more than 12 repeaters; on run 16's database it fails
  with 29 and 18.
- Each cut layer gets the technology LEF's resistance after the platform's
  RC script and before each extraction (``flow_cut_resistance``).
- Every output gets an ``sg13g2_buf_4`` of its own within 50 um of its pin,
  kept from the repair (run 18 below).
- ``make check-clocks`` reads the views' SPEF of each corner, takes nominal
  delays and fails an insertion delay or skew above the targets of section
  8.1; the stage report reads the slow corner's SPEF. Its new bad case holds
  run 16's sign-off figures among others.

With the check changed, run 16's layout passes its targets on the views'
SPEF (slow 2.154 to 2.440 ns, 0.287 ns), since those still had the light
vias; with sign-off's slow SPEF the same session read 2.331 to 2.668 ns
(0.337 ns) with the late derate.

3 Clock buffers
---------------

With the trees and the via resistance in the flow, three lists of clock
buffers were built to GDS at 4 threads (run 17) and measured by the new
clock check on the views' SPEF. The builder's list, ``sg13g2_buf_8``,
``buf_4`` and ``buf_2``, already met every target.

==========================  ==============  ==============  ==============
Figure (run 17)             buf_8/4/2       buf_8/4         buf_16/8
==========================  ==============  ==============  ==============
Setup, flow, slow           +0.462 ns       +0.367 ns       +0.543 ns
Hold, flow, fast            +0.125 ns       +0.108 ns       +0.115 ns
Recovery, flow, slow        +4.662 ns       +4.387 ns       +4.704 ns
``clk_core`` insertion,     2.067 to        1.978 to        1.810 to
slow                        2.302 ns        2.181 ns        1.975 ns
``clk_core`` skew, slow     0.235 ns        0.203 ns        0.166 ns
``clk_core`` skew, fast     0.086 ns        0.092 ns        0.073 ns
Cell and macro area         2,144,896 um2   2,163,096 um2   2,191,959 um2
==========================  ==============  ==============  ==============

The largest buffers cut the insertion delay by 0.3 ns, but cost 47,000 um2
of area, most of it clock buffers with three times the input capacitance
of the builder's leaves, and so clock power, which was not measured for
them. The builder's list stays, and section 8.1 stands as written.

4 Layouts at 8 threads
----------------------

Run 18 built the first layout with the trees at the default of 8 threads
(flow setup +0.462 ns, hold +0.125 ns). Its whole sign-off failed: each
tree net bore the name of the cell that drives it, so the written netlist
declared a wire and an instance of one name, which the netlist readers
refused (gate simulation, equivalence, RTL and structure checks, power and
IR drop), and the parasitics of the 1,770 tree nets could not be read
back. The hand-off SDC check failed on the same names. The views of the
same layout gave the result and AHB read outputs a clock-to-output up to
36 ps below the block's: the hold repair had turned their output buffers
into delay cells. The tree nets now carry a ``_net`` suffix, and every
output its own buffer beside the pin (commit 0eab649).

Run 19 passed the whole sign-off in the working checkout, with
``--record``::

    PASS  slack        36 of 36 items passed, 734 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  lvs          11 of 11 items passed, 2254 s
    PASS  drc          3 of 3 items passed, 2343 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: frozen, rebuilt, levels, record

Its compute reset's recovery check now reads +3.906 ns at the slow corner,
against +0.354 ns in run 16, and the worst setup is on ``clk_core``
(+0.327 ns). Two figures came out weaker than run 16:

- The worst hold path at the fast corner, +0.097 ns, ends at the address
  of ``u_pose0``, under the 0.1 ns that the project asks at the SRAM pins.
- ``make check`` failed the view check on one input: the views ask of
  ``rst_fabric_n`` a hold of -2.321 ns at the slow corner where the block
  needs -2.680 ns (-1.412 and -1.602 ns typical, -0.906 and -1.017 ns
  fast). The view asks more of the chip than the block needs, which costs
  margin only, but the difference is beyond the check's 25 ps or 3%. The
  fabric reset starts at its port, so it gets no tree; the repair lays its
  97 reset pins on strings of up to 29 buffers, which the timing view
  models less exactly than the block's own timing. Every other figure of
  the view check is within 9 ps.

Run 20 gave the port-driven resets trees too, below the buffer at the pin.
Its global route stopped at the tree guard: the slew repair strung 34
repeaters (cells named ``load_slew``) along the wire from the pin ahead of
the fabric reset's tree, and 29 on ``rst_core_n``'s own net, which reaches
its synchronizers and bypass multiplexers. That change
was dropped.

Run 21 repaired hold at the SRAM pins against 0.20 ns of uncertainty
instead of 0.15 ns (commit 6e3f22b), with the flow otherwise that of run
19. Its whole sign-off in the working checkout passed with ``--record``,
which renewed ``signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst hold path at the fast corner is now +0.117 ns and ends at no SRAM
pin; setup on ``clk_core`` moved to +0.293 ns. ``make check`` on it, in a
copy of the working tree, passed every own check but the view check, which
fails on the hold of ``rst_fabric_n`` as on run 19 (the views ask -2.300 ns
at the slow corner where the block needs -2.667 ns). The view check's bad
case needs the view check to pass and was not run on this layout. The
figures are listed against release 1.0 in the following table.

===============================  ====================  ====================
Figure                           Release 1.0 (run 16)  Run 21
===============================  ====================  ====================
Setup, func, slow, ``clk_core``  +0.406 ns             +0.293 ns
Recovery, func, slow             +0.354 ns             +3.916 ns
Hold, func, fast                 +0.125 ns             +0.117 ns
Hold at SRAM pins, fast          at least +0.125 ns    at least +0.117 ns
Sign-off clock insertion, mean   2.368 ns              2.278 ns
Sign-off clock spread, slow      0.322 ns              0.247 ns
``make check-clocks``, slow      2.168 to 2.435 ns     2.073 to 2.311 ns
                                 (light vias)
Clock power                      24.5 mW               24.3 mW
Power (typical, workload)        87.6 mW               87.3 mW
Static IR drop, ``VDD``          0.063%                0.077%
Cell area (sign-off)             1,581,721 um2         1,582,926 um2
Placed cells                     91,045                90,408
Router and DRC markers           0 and 0               0 and 0
View check                       passes                fails on one input
===============================  ====================  ====================

The layout of run 19, which differs from run 21 in the hold repair at the
SRAM pins and the routing that follows it, was
also run through a stricter copy of the kit's antenna deck, one that gives
no credit to a diode that only a higher metal joins (74 minutes): it
reported no marker in any of its 31 rule groups. The layout of run 21 was
not run through it. A run of the kit's extra DRC rules on run 19's layout
was stopped unfinished.

5 Clean clone
-------------

A clean clone of commit 5edb02f, with ``build/`` empty, ran ``make
signoff`` at the default of 8 threads. Its final DEF was the same byte for
byte as that of run 21, and its whole sign-off compared the recorded
figures::

    PASS  lvs          11 of 11 items passed, 2157 s
    PASS  drc          3 of 3 items passed, 2241 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its ``make check`` followed: the floorplan check and its two bad cases and
the hand-off SDC check and its bad case passed, and, as in the working
checkout, the view check failed on the hold of ``rst_fabric_n`` at all
three corners. ``make check`` stops at its first failure, so the checks
after it did not run in the clone, and ``make signoff`` ended with status 2. CI's check of the placed database then found the supply pins of the
trees' and output buffers' cells unjoined, since those cells are made in
the database and were joined only at global route; commit a52d9f5 joins
them at placement. The flow of that commit rebuilt run 21's final DEF
byte for byte, and ``.ci/run`` in a clean clone of it, with an empty home
folder, passed in 970 s. The sign-off command's release run was not run.
