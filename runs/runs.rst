Inverell-RJA Runs
=================

Every run that decided something is listed in the following table, with the
stage that it reached. Setup is the worst slack at the slow corner and hold
the worst at the fast corner, both on ``clk_core`` in functional mode. The
flow's own figures come from its final report with the extraction rules at
nominal RC; up to run 16 its vias had a tenth of the technology LEF's
resistance (``reset_trees.rst``). Sign-off figures are marked as such. Area is the cell and macro
area of the final database. Runs 26 to 38 are the ECO of release 1.2, which
changes only the fabric logic and the reset control, so their figures on
``clk_core`` are release 1.1's; ``release_1_2.rst`` gives those of
``clk_fabric``. Runs 39 to 43 are release 1.3, a new layout of the merged
RTL, and runs 44 onward release 1.3.1, a new layout of the repaired RTL.

=====  ==========================  ==  ============  =========  =========  ========  ========  ===  ============
Run    Record                      M   Stage         Setup ns   TNS ns     Hold ns   Overflow  DRC  Area um2
=====  ==========================  ==  ============  =========  =========  ========  ========  ===  ============
1      ``trial_synthesis.rst``     4   synthesis     n/a        n/a        n/a       n/a       n/a  1,846,866
       (first lane)                5   synthesis     n/a        n/a        n/a       n/a       n/a  1,798,578
                                   6   synthesis     n/a        n/a        n/a       n/a       n/a  1,942,844
2      ``routed_m5.rst``           5   GDS, flow     +0.199     0          +0.065    1 track   0    2,162,472
       (same layout)               5   sign-off      -0.062     -0.175     met       n/a       n/a  2,162,472
3      ``trial_synthesis.rst``     4   synthesis     n/a        n/a        n/a       n/a       n/a  1,728,642
       (finished lane)             5   synthesis     n/a        n/a        n/a       n/a       n/a  1,845,521
                                   6   synthesis     n/a        n/a        n/a       n/a       n/a  1,969,005
4      ``routed_m4.rst``           4   GDS, flow     +0.492     0          +0.051    1 track   0    2,127,976
       (same layout)               4   sign-off      +0.381     0          +0.021    n/a       0    2,127,976
5      ``routed_m4.rst``           4   sign-off      +0.381     0          +0.021    1 track   0    2,127,976
       (frozen commit 64401a4)
6      ``routed_m4_hold.rst``      4   IR drop       n/a        n/a        n/a       n/a       n/a  2,127,976
       (feed points, run 5's)
7      ``routed_m4_hold.rst``      4   GDS, flow     +0.687     0          +0.091    1 track   0    2,141,671
       (hold margin 0.15 ns)       4   sign-off      +0.512     0          +0.056    n/a       0    2,141,671
8      ``routed_m4_hold.rst``      4   DRC, extra    n/a        n/a        n/a       n/a       77   2,127,976
       (density, run 5's)
9      ``routed_m4_hold.rst``      4   DRC, extra    n/a        n/a        n/a       n/a       0    2,141,671
       (run 7's layout)
10     ``clock_structure.rst``     4   global route  +0.568     0          +0.150    2 edges   n/a  2,138,456
       (builder's tree, 4 thr.)
       (trunk and taps, 4 thr.)    4   global route  +0.616     0          +0.150    3 edges   n/a  2,137,007
11     ``clock_structure.rst``     4   GDS, flow     +0.568     0          +0.118    3 edges   0    2,137,007
       (trunk and taps)            4   sign-off      +0.442     0          +0.100    n/a       0    2,137,007
12     ``clock_structure.rst``     4   sign-off      +0.527     0          +0.115    n/a       n/a  2,135,903
       (builder's, margin 30%)
13     ``clock_structure.rst``     4   sign-off      +0.435     0          +0.082    n/a       n/a  2,136,491
       (taps, margin 30%)
14     ``release_1_0.rst``         4   GDS, flow     +0.505     0          +0.132    0         0    2,147,187
       (first release layout)      4   sign-off      +0.372     0          +0.124    n/a       0    2,147,187
15     ``release_1_0.rst``         4   GDS, flow     +0.509     0          +0.129    0         0    2,147,338
       (buffer at every input)     4   sign-off      +0.401     0          +0.125    n/a       0    2,147,338
16     ``release_1_0.rst``         4   GDS, flow     +0.546     0          +0.129    0         0    2,146,977
       (release layout)            4   sign-off      +0.406     0          +0.125    n/a       0    2,146,977
17     ``reset_trees.rst``         4   GDS, flow     +0.462     0          +0.125    n/a       n/a  2,144,896
       (clock buffers 8/4/2,
       4 thr.)
       (clock buffers 8/4)         4   GDS, flow     +0.367     0          +0.108    n/a       n/a  2,163,096
       (clock buffers 16/8)        4   GDS, flow     +0.543     0          +0.115    n/a       n/a  2,191,959
18     ``reset_trees.rst``         4   GDS, flow     +0.462     0          +0.125    n/a       n/a  2,144,896
       (first trees)               4   sign-off      failed     n/a        n/a       n/a       0    2,144,896
19     ``reset_trees.rst``         4   GDS, flow     +0.402     0          +0.120    n/a       n/a  2,146,743
       (output buffers)            4   sign-off      +0.327     0          +0.097    n/a       0    2,146,743
20     ``reset_trees.rst``         4   global route  stopped    n/a        n/a       n/a       n/a  n/a
       (trees at ports)
21     ``reset_trees.rst``         4   GDS, flow     +0.418     0          +0.120    n/a       n/a  2,148,181
       (SRAM hold 0.20 ns)         4   sign-off      +0.293     0          +0.117    n/a       0    2,148,181
22     ``release_1_1.rst``         4   GDS, flow     +0.460     0          +0.124    n/a       n/a  2,145,678
       (reset port chains,         4   sign-off      +0.349     0          +0.117    n/a       0    2,145,678
       release 1.1)
23     ``release_1_1.rst``         4   GDS, flow     +0.418     0          +0.122    n/a       n/a  2,147,592
       (port buffer at pin,        4   clock check   failed     n/a        n/a       n/a       n/a  2,147,592
       reverted)
24     ``release_1_1.rst``         4   DRC, extra    n/a        n/a        n/a       n/a       n/a  2,148,181
       (run 21's layout, stopped)
25     ``release_1_1.rst``         4   DRC, extra    n/a        n/a        n/a       n/a       0    2,145,678
       (release 1.1 layout)
26     ``release_1_2.rst``         4   GDS, flow     +0.460     0          +0.124    n/a       n/a  2,147,352
       (first ECO, cones by        4   sign-off      failed     n/a        n/a       n/a       n/a  2,147,352
       random values)
27     ``release_1_2.rst``         4   GDS, flow     +0.460     0          +0.124    n/a       n/a  2,147,882
       (confined repair)           4   sign-off      +0.349     0          +0.117    n/a       n/a  2,147,882
28     ``release_1_2.rst``         4   route         stopped    n/a        n/a       n/a       n/a  n/a
       (rst_fabric_n 13 deep)
29     ``release_1_2.rst``         4   route         stopped    n/a        n/a       n/a       n/a  n/a
       (rst_core_n 14 deep)
30     ``release_1_2.rst``         4   sign-off      +0.349     0          +0.117    n/a       n/a  2,147,882
       (equivalence failed)
31     ``release_1_2.rst``         4   GDS, flow     +0.460     0          +0.124    n/a       n/a  n/a
       (setup repair at 3.0 ns,
       dropped)
32     ``release_1_2.rst``         4   floorplan     +0.460     0          +0.124    n/a       n/a  n/a
       (chain 4 longer)            4   check         failed
33     ``release_1_2.rst``         4   sign-off      +0.349     0          +0.117    n/a       0    2,147,709
       (first form of the clear,
       superseded)
34     ``release_1_2.rst``         4   GDS, flow     +0.460     0          +0.124    n/a       n/a  2,147,559
       (release 1.2)               4   sign-off      +0.349     0          +0.117    n/a       0    2,147,559
35     ``release_1_2.rst``         4   sign-off      +0.349     0          +0.117    n/a       0    2,147,559
       (clean clone of 8d48097,
       record failed)
36     ``release_1_2.rst``         4   sign-off      +0.349     0          +0.117    n/a       0    2,147,559
       (clean clone of 83bebc0)
37     ``release_1_2_clear.rst``   4   sign-off      +0.349     0          +0.117    n/a       0    2,147,559
       (run 34's layout, new
       bench case and fault)
38     ``release_1_2_clear.rst``   4   DRC, extra    n/a        n/a        n/a       n/a       0    2,147,559
       (release 1.2 GDS)
39     ``release_1_3.rst``         4   GDS, flow     +0.424     0          +0.106    2 tracks  n/a  2,136,738
       (baseline, merged RTL)      4   sign-off      +0.320     0          +0.089    n/a       0    2,136,738
       (sign-off failed on
       slew and its record)
40     ``release_1_3.rst``         4   GDS, flow     +0.576     0          +0.101    5 tracks  n/a  2,085,076
       (gated design)              4   sign-off      +0.465     0          +0.097    n/a       0    2,085,076
41     ``release_1_3.rst``         4   sign-off      +0.465     0          +0.097    n/a       0    2,085,076
       (same DEF, record)
42     ``release_1_3.rst``         4   sign-off      +0.465     0          +0.097    n/a       0    2,085,076
       (clean clone of 3bfb62c)
43     ``release_1_3.rst``         4   DRC, extra    n/a        n/a        n/a       n/a       0    2,085,076
       (release 1.3 GDS)
44     ``release_1_3_1.rst``       4   GDS, flow     +0.753     0          +0.114    7 tracks  n/a  2,088,359
       (repaired RTL)              4   sign-off      +0.510     0          +0.114    n/a       0    2,088,359
       (sign-off failed on
       its record)
45     ``release_1_3_1.rst``       4   sign-off      +0.510     0          +0.114    n/a       0    2,088,359
       (same DEF, record)
46     ``release_1_3_1.rst``       4   sign-off      +0.510     0          +0.114    n/a       0    2,088,359
       (clean clone of 255d6af)
47     ``release_1_3_1.rst``       4   DRC, extra    n/a        n/a        n/a       n/a       0    2,088,359
       (release 1.3.1 GDS)
=====  ==========================  ==  ============  =========  =========  ========  ========  ===  ============
