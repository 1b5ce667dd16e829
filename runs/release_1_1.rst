Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` builds from the release
commit cc4774f: that of release 1.0's outline with trees on the
compute reset and the tied reset pins, vias at the technology LEF's
resistance (``reset_trees.rst``), and the two reset ports laid out as long
wires, each a chain of derived repeaters and a tree. Its views supersede
those of release 1.0. The layout was first built and signed off in the
working checkout (run 22) and then rebuilt from a clean clone of the release
commit.

1 The fabric reset
------------------

``rst_fabric_n`` enters on the west edge and reaches 97 loads (89 reset
pins, two synchronizer inputs and six gates of the scan-mode reset logic)
in the fabric logic below ``u_fifo_lo``, 2.2 mm east. Up to run 21 the flow
gave it no path of its own, since its trees started at cells, and the
repair strung 52 buffers along its wire, the deepest pin behind 29 of them;
``rst_core_n`` reached its synchronizers through 23.

The flow of commit 7af5ffe (``flow_build_port_trees``) takes those buffers
out behind the port's buffer and lays a chain of repeaters east along the
band at the height of that buffer, then north or south to the centre of
the loads, where a tree of clusters takes over as for the compute reset.
Chain and tree are held from the repair like the other trees.
``scripts/reset_chain.py`` (``make reset-chain``) derives the repeater and
its spacing at the slow corner. The wire's 0.438 ohm and 0.164 fF per
micron are those of the block's longest straight net (``scan_mode``,
2.1 mm) in the slow-corner extraction of run 21. Each stage's delay is the
driver's Liberty delay at its load and input slew plus the Elmore delay of
the wire into the next input; its far-end slew is the driver's slew and
ln 9 times that Elmore delay in quadrature, iterated until a stage hands on
the slew that it receives. For the 2.2 mm of the fabric reset::

    repeater       stages   spacing  stage_ns  total_ns   slew_ns
    sg13g2_buf_4        2      1100     0.519     1.038     0.322
    sg13g2_buf_8        2      1100     0.332     0.664     0.194
    sg13g2_buf_16       1      2200     0.555     0.555     0.449
    sg13g2_buf_16       2      1100     0.265     0.530     0.150
    sg13g2_buf_16       3       733     0.195     0.584     0.092
    choice: sg13g2_buf_16, 2 stages of 1100 um, 0.530 ns, far-end slew 0.150 ns
    spacing: sg13g2_buf_16, 1400 um, 0.238 ns per mm, far-end slew 0.212 ns

(five of the 24 rows shown). The slew allowed is the kit's 2.507 ns less
the repair's 20% margin, 2.006 ns, which no row of ``sg13g2_buf_8`` or
``sg13g2_buf_16`` approaches. The flow gives a wire of length D
ceil(D / 1,400 um) stages: two for each reset (2,220 um and 1,772 um in run
22).

The guard of at most 12 repeaters on a reset now walks from ports too, and
counts delay cells as repeaters. On the final database of run 21 it
fails::

    flow_tree_guard: 2 reset nets reach their pins through more than 12 repeaters: rst_core_n 23, rst_fabric_n 29

Every reset of the block, by the repeaters on its net and the deepest pin
behind them, is listed in the following table (the final databases, read
by the same walk as the guard).

=============================  ===============================  ===============================
Reset net, from                Release 1.0                      Release 1.1 (run 22)
=============================  ===============================  ===============================
compute reset, 2,020 pins      535 repeaters, 29 deep           292 repeaters, 4 deep
``rst_fabric_n``, 89 pins      49 repeaters, 28 deep            19 repeaters, 6 deep
``rst_core_n``, 2 pins         25 repeaters, 25 deep            7 repeaters, 6 deep
scan-mode reset copies         1 to 12 repeaters, 1 to 9 deep   1 to 12 repeaters, 1 to 4 deep
(five nets, 9 to 44 pins)
tied reset pins, 11,315        one tie cell, 2,109 repeaters,   1,459 tie cells, no repeater
                               18 deep
=============================  ===============================  ===============================

Two of ``rst_core_n``'s six are repair buffers: the placement had left its
port's buffer 200 um from the pin, so the global-route stage gave the pin a
buffer of its own, and the repair laid two repeaters on the wire between
them, ahead of the chain.

Judged at global route against run 21 (the flow's reports at nominal RC),
the worst recovery slack rose from +3.67 to +4.39 ns at the slow corner and
the worst removal slack from +0.200 to +0.266 ns at the fast corner, with
``clk_core`` setup at +0.603 against +0.568 ns. At the fabric reset pins
alone, with the flow's global-route estimate, recovery read +3.658 ns in
run 21 and +7.330 ns in run 22 at the slow corner (+7.021 and +8.280 ns
fast), and removal +3.798 and +1.416 ns (+1.535 and +0.755 ns fast). The
views were judged on the routed layout only, since they are written from
it. On the routed layouts, with
each corner's parasitics extracted by the corrected extraction of section 3
and the reset released at its 10 ns budget, the worst recovery and removal
slack at the fabric reset pins read as follows.

======  ==================  ==================  ==================  ==================
Corner  Recovery, run 21    Recovery, run 22    Removal, run 21     Removal, run 22
======  ==================  ==================  ==================  ==================
slow    +3.865 ns           +7.673 ns           +3.646 ns           +1.149 ns
typ     +6.025 ns           +8.275 ns           +2.198 ns           +0.738 ns
fast    +7.232 ns           +8.621 ns           +1.401 ns           +0.504 ns
======  ==================  ==================  ==================  ==================

2 The view check
----------------

With the path clean, the fabric reset's views and block agree; and the
miss of run 21 turned out to lie in the check, not in the view. The check
took the block's figure of a port from ``find_timing_paths``, which gives
the worst path of each path group, and used the first. ``rst_fabric_n``
ends both at reset pins (the asynchronous group, removal -2.667 ns at the
slow corner) and at the data pin of ``u_reset_control.fabric_ptr_q``
(``clk_fabric``, -2.300 ns on the falling input), and the view's hold
correctly carries the worse, -2.300 ns. The check of commit 9dd14da takes
the least slack over all groups (the stage report now picks its path the
same way). On run 21's views it then passes at all three corners, with
``rst_fabric_n`` equal within 0.1 ps. The view check's bad case also
lowers every hold constraint of ``rst_fabric_n`` by about 90 ns and must
fail on both clocks' figures (commit 3093a39); it does.

At ``rst_fabric_n`` against ``clk_fabric`` the views read as follows, and
the block timed alone with the same parasitics agrees within 0.1 ps
(``make check-views``; run 21's views as built, run 22's from the corrected
extraction of section 3).

======  ==============================  ==============================
Corner  Run 21, setup and hold          Run 22, setup and hold
======  ==============================  ==============================
slow    4.382 and -2.300 ns             0.653 and 0.133 ns
typ     2.641 and -1.400 ns             0.430 and 0.063 ns
fast    1.671 and -0.898 ns             0.306 and 0.033 ns
======  ==============================  ==============================

3 The hand-off extraction
-------------------------

Reading the views' slow SPEF against sign-off's extraction of run 22 showed
far lighter wires: ``reset_tree4_chain_1_net`` had 576 ohm there and
1,042 ohm in sign-off's, ``clk_core``'s port net 20 against 181 ohm. The
extraction for the views (``flow/corner_spef.tcl``) had set the vias' LEF
resistance with the RC command before any Liberty was read, so that the
value meant for kohm was taken in ohms: every hand-off SPEF since the via
fix after release 1.0, and so the views, the clock check and the stage
report, saw vias at a thousandth of their resistance. The flow's own stages
read the Liberty first and were right (its final SPEF gives the net
1,036 ohm). Commit f0a9f79 sets each cut layer in ohms for that extraction,
as sign-off does, and ``flow_check_cuts`` stops any stage or extraction
whose cut layers differ from the LEF by more than 0.1%; on the old path it
fails on all seven cut layers::

    flow_check_cuts: cut resistance differs from the technology LEF: Cont 0.022 ohm (LEF 22.0), Via1 0.02 ohm (LEF 20), ...

The corrected SPEF gives the two nets 1,036 and 180 ohm. Run 22's views
were written again from it, and ``make check-views``, ``check-clocks`` and
``check-stages`` passed on them (largest view difference 8.3 ps; clock
insertion 1.970 to 2.179 ns at the slow corner, against 1.912 to 2.111 ns
with the light vias, now in line with sign-off's mean of 2.077 ns; shortest
stage 5.342 ns). The layout does not change.

4 Working checkout
------------------

Run 22 was built from the flow of commit 3093a39 in the working checkout.
The flow's final report gave ``clk_core`` +0.460 ns of setup at the slow
corner and +0.124 ns of hold at the fast corner; a rebuild in another
folder gave the same final DEF byte for byte. Its whole sign-off, run with
``--record``, renewed ``signoff.csv``::

    PASS  routing      6 of 6 items passed, 1256 s
    PASS  slack        36 of 36 items passed, 738 s
    PASS  ir           2 of 2 items passed, 1361 s
    PASS  lvs          11 of 11 items passed, 1751 s
    PASS  drc          3 of 3 items passed, 1798 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: frozen, rebuilt, levels, record

``make check`` on the same layout, still with the light-via views, passed
every own check (floorplan, hand-off SDC, views, arbiter proof, scan shift,
reset X, latency, stages, fanout, clock figures, feed points, unit map) and
every bad case failed as expected.

Run 23 moved each reset port's buffer to its pin before the chain was laid
(commit 9bedee5), which took ``rst_core_n`` from six repeaters to four. Its
clock tree, however, came out 0.4 ns later: ``make check-clocks`` read
2.280 to 2.519 ns of insertion on ``clk_core`` at the slow corner with the
light vias (2.352 to 2.576 ns extracted again with the LEF's), above the
2.5 ns of the specification's section 8.1, against 1.912 to 2.111 ns
(1.970 to 2.179 ns) in run 22. The change was reverted (commit 2ac1be1), and run 22 is the
release layout; its sign-off was not repeated on run 23.

5 Against release 1.0
---------------------

The main figures of release 1.1 are listed against release 1.0 in the
following table. Slack is sign-off's, worst over each mode and corner; the
clock figures are ``make check-clocks`` with each corner's SPEF from the
corrected extraction, for release 1.0 too (with its own SPEF, vias at a
tenth, and the check of its day it read a skew of 0.267 ns). By these
figures release 1.0 missed section 8.1's insertion and skew targets at the
slow corner; release 1.1 meets them.

==================================  ======================  ======================
Figure                              Release 1.0 (run 16)    Release 1.1 (run 22)
==================================  ======================  ======================
Setup, func, slow / typ / fast      +0.406 / 2.057 / 2.778  +0.349 / 2.073 / 2.825
Setup, shift, slow / typ / fast     +5.893 / 6.531 / 6.897  +5.828 / 6.507 / 6.877
Hold, func, slow / typ / fast       +0.338 / 0.216 / 0.125  +0.363 / 0.208 / 0.117
Hold, shift, slow / typ / fast      +0.338 / 0.216 / 0.125  +0.363 / 0.208 / 0.117
Recovery, slow / typ / fast         +0.354 / 3.130 / 4.690  +4.548 / 5.558 / 6.116
Removal, slow / typ / fast          +0.675 / 0.387 / 0.237  +0.697 / 0.403 / 0.248
``clk_core`` insertion, slow        2.230 to 2.551 ns       1.970 to 2.179 ns
``clk_core`` skew, slow / fast      0.321 / 0.106 ns        0.209 / 0.096 ns
``clk_fabric`` insertion, slow      1.134 to 1.181 ns       1.113 to 1.149 ns
``clk_fabric`` skew, slow / fast    0.046 / 0.026 ns        0.036 / 0.015 ns
Sign-off clock mean and spread      2.368 and 0.322 ns      2.077 and 0.205 ns
Static IR drop, VDD / VSS           0.063% / 0.057%         0.066% / 0.052%
Power (typical, workload)           87.6 mW (clock 24.5)    87.3 mW (clock 24.4)
Cell area (sign-off)                1,581,721 um2           1,580,422 um2
View check                          passed (old check)      passed, within 8.3 ps
Deepest reset string                29 repeaters            6 repeaters
==================================  ======================  ======================

The views of the two releases differ by up to 3.8 ns at the fabric reset
and up to 1.3 ns elsewhere (``ahb_hwdata[16]`` setup, slow); the integration
notes' section 1.1 lists the largest change of each figure at each corner.

6 Clean clone
-------------

The release commit is cc4774f. A clean clone of it, with
``build/`` empty, ran ``make signoff`` (synthesis, layout, GDS, views, model
check, hand-off, the whole sign-off and ``make check``) at the default of 8
threads, and then the sign-off command's release run, both from the clone's
folder. The final DEF was the same byte for byte as that of run 22, the
three Liberty views the same as those written again for run 22 after the
via fix, and the GDS the same but for its date records. The lock check does
not apply in the clone, because the locked limits are compared only where
their reference copy lies beside the checkout; in the working checkout it
passed in run 22's sign-off.

``make signoff``, whose whole sign-off compared the recorded figures::

    PASS  slack        36 of 36 items passed, 517 s
    PASS  lvs          11 of 11 items passed, 1873 s
    PASS  drc          3 of 3 items passed, 1974 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: lock, frozen, rebuilt, levels

``make check`` in the same run passed every own check (floorplan, hand-off
SDC, views, arbiter proof, scan shift, reset X, latency, stages, fanout,
clock figures, feed points, unit map) and every bad case failed as
expected; ``make signoff`` ended with status 0. Its clock figures equal
those of section 3. The hand-off folder held the 21 files of its manifest,
each matching its SHA-256 and naming commit cc4774f.

``signoff run signoff/inverell_rja.toml --release``::

    PASS  slack        36 of 36 items passed, 697 s
    PASS  lvs          11 of 11 items passed, 1859 s
    PASS  drc          3 of 3 items passed, 1922 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inverell_rja: 30 passed; not applicable: lock, frozen, rebuilt, levels

The release run found nothing open.

``.ci/run`` in another clean clone of the same commit, with an empty home
folder, passed in 746 s.

7 The kit's extra DRC rules
---------------------------

Sign-off leaves the kit's extra rules out for a release of over 10,000
cells. A separate run of the DRC check alone, from a copy of the
configuration with ``extra_rules = true``, ran on the GDS of run 22 (the
same as the release GDS but for its date records) on one core for each
group, in 9,013 s (2.5 hours), most of it in the first extra group::

    PASS  drc          3 of 3 items passed, 9013 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

No group of rules reported a marker.

=============  ====================  =======  ========
Rule group     Categories reported   Markers  Time s
=============  ====================  =======  ========
front end      41                    0        886
back end       540                   0        1,079
wells          9                     0        895
extra, 1st     179                   0        8,577
extra, 2nd     1                     0        793
extra, 3rd     1                     0        1,988
extra, 4th     1                     0        2,224
extra, 5th     2                     0        4,489
extra, 6th     88                    0        1,412
=============  ====================  =======  ========

A run with the extra rules on run 21's GDS, started earlier, was stopped
after 85 minutes in favour of the release layout: four of its six extra
groups had finished without a marker, and the first and last had not. A
first run on run 22's GDS was stopped after 35 minutes for run 23, and one
on run 23's GDS after 13 minutes when run 23 was dropped; the run above
then started again from the beginning.

8 Views
-------

The hand-off folder of the clean clone holds the following views (bytes).

=================================  ===========
File                               Size
=================================  ===========
``inverell_rja.gds``               126,862,048
``inverell_rja.lef``               131,724
``inverell_rja_slow.lib``          888,545
``inverell_rja_typ.lib``           921,448
``inverell_rja_fast.lib``          934,052
``inverell_rja.v``                 13,330,860
``inverell_rja_physical.v``        24,198,957
``inverell_rja_slow.spef``         160,717,408
``inverell_rja_typ.spef``          156,359,363
``inverell_rja_fast.spef``         150,012,771
``inverell_rja_func.sdc``          134,965
``inverell_rja_shift.sdc``         135,133
``inverell_rja_scan_chains.txt``   766,221
=================================  ===========

