Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` builds from the release
commit: the builder's clock tree, the hold margin at the SRAM
pins, a capacitance margin of 30% in the repair, one buffer beside the pin
of every switching input and antenna diodes at the SRAM inputs
(``clock_structure.rst``). The layout was first built and signed off in the
working checkout, and then rebuilt from a clean clone of the release commit.

1 Working checkout
------------------

The first release layout (run 14, flow of commit 07cdde6) passed every
check of the whole sign-off but the record of figures, whose setup slack
had moved from the +0.512 ns of commit fe2e925 to +0.299 ns, and ``make
check`` failed the view check on one input::

    FAIL view check: slow ahb_hwdata[30] setup against clk_fabric: 0.4597 ns in the view, 0.4710 ns in the block
    FAIL view check: typ ahb_hwdata[30] setup against clk_fabric: 0.2370 ns in the view, 0.2477 ns in the block

The cause was in the layout, not in the view. Repair at placement and
after the clock tree had moved the input buffers of ``ahb_hwdata[28]``,
``[30]`` and ``[31]`` 458 to 928 um into the block, and that of
``scan_mode``, which is under case analysis and so never repaired, 1,743 um.
Those pins then drove up to 318 fF of wire (the pin capacitance of
``scan_mode`` in the slow view), and the view and the block time a long
input wire differently. The flow of commit 9a2ed2c gives every switching
input that breaks the rule of one buffer within 50 um of its pin a new
buffer at the pin, before the repair at global route (which now buffers
case-analysis ports too) and again after the timing repair, followed by a
last hold repair. A guard stops the global-route and final stages where an
input still breaks the rule; on the database of run 14 it fails on five
inputs. The layout built with it is run 15.

Run 15 passed the whole sign-off (setup +0.316 ns, hold +0.125 ns) and
``make check``, and its views passed the view check. Its layout picture
showed one cell of no unit: the repair, now buffering case-analysis nets
too, had split five antenna diodes of ``u_pose1``'s BIST inputs off their
pins' net onto a buffer of their own, which drove nothing but diodes. The
flow of commit ca22ee6 puts the diodes at the SRAM inputs in after the
timing repair, and a second guard stops the global-route and final stages
where a cell drives only antenna diodes; on the database of run 15 it
fails on that buffer. The layout built with it is run 16, the release
layout.

The whole sign-off of run 16 in the working checkout, run with
``--record``, renewed ``signoff.csv``::

    PASS  slack        36 of 36 items passed, 562 s
    PASS  ir           2 of 2 items passed, 1419 s
    PASS  lvs          11 of 11 items passed, 1912 s
    PASS  drc          3 of 3 items passed, 2002 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: frozen, rebuilt, levels, record

``make check`` on the same layout passed every own check and every bad
case. The view check's largest setup difference is now 2.9 ps (fast,
``ahb_haddr[9]``), and no input pin carries more than 20.6 fF in the slow
view (``scan_en``), besides the clock pins' 27.0 and 22.0 fF.

The main figures of the release layout are listed in the following table,
against the layout of commit fe2e925 and the first release layout.

===============================  ==============  ====================  ====================
Figure                           Commit fe2e925  Run 14                Release 1.0 (run 16)
===============================  ==============  ====================  ====================
Setup, func, slow, ``clk_core``  +0.512 ns       +0.372 ns             +0.406 ns
Setup, worst of all groups       +0.512 ns       +0.299 ns (recovery)  +0.354 ns (recovery)
Hold, func, fast                 +0.056 ns       +0.124 ns             +0.125 ns
Hold at SRAM pins, fast          +0.056 ns       at least +0.172 ns    at least +0.189 ns
``clk_core`` skew, slow          0.203 ns        0.249 ns              0.267 ns
Clock power                      24.8 mW         24.5 mW               24.5 mW
Power (typical, workload)        88.0 mW         87.6 mW               87.6 mW
Static IR drop                   0.069%          0.062%                0.063%
Cell area (sign-off)             1,576,416 um2   1,581,932 um2         1,581,721 um2
Largest input pin capacitance    not measured    318 fF                27.0 fF (clock)
View check                       not run         fails by 11.3 ps      passes
Router and DRC markers           0 and 0         0 and 0               0 and 0
===============================  ==============  ====================  ====================

The hold at the SRAM pins is the router's figure with the fast SPEF, and
the skew that of ``make check-clocks``. The worst recovery path runs from
the compute reset's synchronizer to lane 0's fetch registers through 29
repair buffers (5.9 ns of its arrival at 9.0 ns), which the README lists.

2 Clean clone
-------------

The release commit is 2691428. A clean clone of it, with ``build/`` empty,
ran ``make signoff`` (synthesis, layout, GDS, views, model check, hand-off,
the whole sign-off and ``make check``) at the default of 8 threads, and then
the sign-off command's release run, both from the clone's folder. The
final DEF was the same byte for byte as that of run 16. The GDS has the
same size and differs in 1,384 bytes, the first of them in the library's
date stamp; the others were not traced one by one. The lock check does not apply in the clone, because
the locked limits are compared only where their reference copy lies beside
the checkout; in the working checkout it passed in run 16's sign-off.

``make signoff``, whose whole sign-off compared the recorded figures::

    PASS  slack        36 of 36 items passed, 492 s
    PASS  lvs          11 of 11 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 1794 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: lock, frozen, rebuilt, levels

``make check`` in the same run passed every own check (floorplan, hand-off
SDC, views, arbiter proof, scan shift, reset X, latency, stages, fanout,
clock figures, feed points, unit map) and every bad case failed as
expected; ``make signoff`` ended with status 0. The hand-off folder held
the 21 files of its manifest, each matching its SHA-256.

``signoff run signoff/inverell_rja.toml --release``::

    PASS  slack        36 of 36 items passed, 634 s
    PASS  lvs          11 of 11 items passed, 1961 s
    PASS  drc          3 of 3 items passed, 2038 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: lock, frozen, rebuilt, levels

The release run found nothing open. ``.ci/run`` in another clean clone of
the same commit, with an empty home folder, passed in 583 s.

3 Views
-------

The hand-off folder of the clean clone holds the following views (bytes).

=================================  ===========
File                               Size
=================================  ===========
``inverell_rja.gds``               125,538,638
``inverell_rja.lef``               129,109
``inverell_rja_slow.lib``          878,357
``inverell_rja_typ.lib``           886,043
``inverell_rja_fast.lib``          889,324
``inverell_rja.v``                 13,110,950
``inverell_rja_physical.v``        24,076,103
``inverell_rja_slow.spef``         152,513,634
``inverell_rja_typ.spef``          148,425,546
``inverell_rja_fast.spef``         142,251,422
``inverell_rja_func.sdc``          136,355
``inverell_rja_shift.sdc``         136,523
``inverell_rja_scan_chains.txt``   766,209
=================================  ===========
