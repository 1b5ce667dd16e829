Inverell-RJA Integration Notes
==============================

Inverell-RJA is one hard macro, ``inverell_rja``, of 3,838.56 x 979.02 um on
IHP SG13G2, placed between the bundle-adjustment solver (north) and the
normal-equation accumulator (south). It runs a 133.33 MHz compute clock and
a 50 MHz AHB-Lite fabric clock and holds six SRAM macros. This document is
its datasheet for the top-level owner: views, outline and pins, power,
clocks and timing, resets, scan, fill and the known limits of the layout.
The ports and registers are given in the Inverell-RJA Interface. Every
figure below comes from the run named in section 9.

1 Views
-------

``make signoff`` builds every view of release 1.3.1 from a clean checkout of
this repository into ``build/flow/handoff`` (``make handoff`` alone builds
them). None of them is kept in the repository. ``MANIFEST.csv`` in that folder lists each file with
its size, SHA-256 and the commit that it was built from. The views are
listed in the following table.

=================================  =================================  ==========================================
File                               View                               Note
=================================  =================================  ==========================================
``inverell_rja.gds``               layout                             no fill, nothing on TopMetal2
``inverell_rja.lef``               abstract                           pins, obstructions, supply straps
``inverell_rja_slow.lib``          timing, 1.08 V 125 C               sign-off corner for setup
``inverell_rja_fast.lib``          timing, 1.32 V -40 C               sign-off corner for hold
``inverell_rja_typ.lib``           timing, 1.20 V 25 C                for power and typical estimates
``inverell_rja.v``                 netlist for simulation             no fill or antenna cells
``inverell_rja_physical.v``        netlist with supplies              every cell, for LVS and power
``inverell_rja_slow.spef``         parasitics, slow                   wire capacitance x1.12
``inverell_rja_typ.spef``          parasitics, typical                the kit's extraction rules
``inverell_rja_fast.spef``         parasitics, fast                   wire capacitance x0.88
``inverell_rja_func.sdc``          constraints, functional mode       plain SDC, values resolved
``inverell_rja_shift.sdc``         constraints, scan shift            plain SDC, values resolved
``inverell_rja_scan_chains.txt``   scan chains                        flops in shift order
``doc/``                           specification, interface, notes
``model/``                         bit-exact model                    with its vector generator
=================================  =================================  ==========================================

Each Liberty view is written from the routed layout in a session with only
its own corner loaded, and timed with the parasitics of that corner, so that
the fast view carries the fast clock-to-output. Every SPEF is extracted with
the kit's rules and the via resistance of the technology LEF, as sign-off
extracts the layout, and the extraction stops where a cut layer differs from
the LEF. The views of release 1.0 had vias at a tenth of it and are
superseded (section 1.1). The hand-off SDC is written
from the final database with the port budgets, exceptions and case analysis
resolved to numbers, and needs no file of the sign-off installation. A port
budget is referenced to the clock pin of the port register nearest the mean
clock arrival (``-reference_pin``), which names a pin inside the block.

Two checks of ``make check`` hold the views to the block. The SDC check
times the hand-off netlist, SPEF and SDC in a fresh session, which must read
without a warning and give the worst slack of every path group within 1 ps
of the final database. The view check compares the LEF pins (name, edge,
layer and position) with the final DEF and the pin plan, and each Liberty
view with the block timed alone at its corner with the parasitics that the
view was written from. The port slew is 0.0966 ns, a point of every
constraint and delay table in the three views, and the output load is the
15 fF of the constraints. A setup, hold or clock-to-output figure must agree
within 10 ps or 1% of the figure, whichever is larger, where the view asks
less of the chip than the block needs, and within 25 ps or 3% where it asks
more, which only costs margin. The views carry the 5% derates of the
constraints in their setup and hold tables but not in their delay arcs,
which the chip derates as it does any cell. The block's figure of a port is
its worst over every path group, so that a port whose paths end at reset
pins and at data pins is held to the worse of both. ``rst_core_n`` has no
clocked budget and is not compared. The largest differences of run 45,
view less block, are listed in the following table; every figure is within
its tolerance. The largest clock-to-output difference, 8.8 ps
(``scan_out[5]``, slow), is small because every output has a buffer of its
own beside its pin.

======  ===============  ===============  ===================  ===================
Corner  Setup            Hold             Clock-to-out, late   Clock-to-out, early
======  ===============  ===============  ===================  ===================
slow    -0.3 ps          +0.4 ps          -5.2 ps              -8.8 ps
typ     +1.4 ps          +0.5 ps          -4.3 ps              -5.0 ps
fast    +2.3 ps          +0.4 ps          -3.6 ps              -3.2 ps
======  ===============  ===============  ===================  ===================

1.1 Erratum: the views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.0 (commit 2691428) were written with the vias of
every SPEF at a tenth of the technology LEF's resistance, and its layout had
strings of repair buffers on the resets and delay cells as output buffers.
They are superseded by those of release 1.1. A chip that was timed with the
1.0 views must be timed again with the 1.1 views. The largest change of each
figure between the two, new less old, is listed in the following tables,
which ``scripts/view_changes.py`` printed for the views of run 22 (at an
input and clock slew of 0.0966 ns and an output load of 15 fF; the clock
insertion is the views' clock tree path).
"Moved" counts the figures that changed by more than 10 ps. The first table
covers every pin; in it the fabric reset takes the largest input changes,
because its repair strings gave way to a designed path (section 5). The
second leaves out both reset pins.

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.0 ns    1.1 ns    Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               68        65        ``rst_fabric_n`` (clk_fabric)         4.442     0.653     -3789 ps
slow    input hold                66        62        ``rst_fabric_n`` (clk_core)           -1.452    0.736     +2188 ps
typ     input setup               68        64        ``rst_fabric_n`` (clk_fabric)         2.693     0.430     -2263 ps
typ     input hold                66        57        ``rst_fabric_n`` (clk_core)           -0.884    0.443     +1327 ps
fast    input setup               68        62        ``rst_fabric_n`` (clk_fabric)         1.707     0.306     -1401 ps
fast    input hold                66        64        ``rst_fabric_n`` (clk_core)           -0.574    0.287     +861 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.0 ns    1.1 ns    Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               64        61        ``ahb_hwdata[16]`` (clk_fabric)       0.363     1.655     +1292 ps
slow    input hold                64        60        ``ahb_hwdata[18]`` (clk_fabric)       0.377     -0.379    -756 ps
slow    clock-to-output, late     236       229       ``res_valid`` (clk_core)              4.488     3.625     -863 ps
slow    clock-to-output, early    236       230       ``res_valid`` (clk_core)              4.271     3.488     -782 ps
slow    clock insertion, late     2         2         ``clk_core``                          2.425     2.175     -250 ps
slow    clock insertion, early    2         2         ``clk_core``                          2.017     1.890     -127 ps
typ     input setup               64        60        ``ahb_hwdata[16]`` (clk_fabric)       0.197     0.905     +708 ps
typ     input hold                64        55        ``ahb_hwdata[18]`` (clk_fabric)       0.248     -0.138    -385 ps
typ     clock-to-output, late     236       212       ``res_valid`` (clk_core)              2.714     2.259     -456 ps
typ     clock-to-output, early    236       225       ``res_valid`` (clk_core)              2.562     2.167     -395 ps
typ     clock insertion, late     2         2         ``clk_core``                          1.507     1.404     -102 ps
typ     clock insertion, early    2         2         ``clk_fabric``                        0.671     0.727     +56 ps
fast    input setup               64        58        ``ahb_hwdata[16]`` (clk_fabric)       0.117     0.489     +371 ps
fast    input hold                64        62        ``ahb_hwdata[18]`` (clk_fabric)       0.163     -0.037    -199 ps
fast    clock-to-output, late     236       194       ``res_valid`` (clk_core)              1.698     1.470     -228 ps
fast    clock-to-output, early    236       192       ``res_valid`` (clk_core)              1.626     1.421     -205 ps
fast    clock insertion, late     2         2         ``clk_fabric``                        0.485     0.522     +37 ps
fast    clock insertion, early    2         1         ``clk_fabric``                        0.453     0.501     +48 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

The AHB inputs (``clk_fabric``) ask up to 1.3 ns more setup at the slow
corner than in release 1.0 and up to 0.8 ns less hold. In run 22,
``ahb_hwdata[16]`` reaches its register (``u_ahb_slave.req_wdata[16]``) in
2.4 ns, 1.8 ns of it in its pin's buffer and one repair buffer, both
``sg13g2_buf_1``: the placement's port buffering takes the smallest buffer,
and the setup repair, with 6.5 ns to spare, had no cause to grow them
(Inverell-RJA Runs, AHB input buffers). The 1.1 figures lie well inside the 10 ns budgets. The
result link outputs and the insertion of ``clk_core`` are faster and that of
``clk_fabric`` is up to 56 ps later, so chip-level hold against ``res_*``
and the AHB ports must be timed again with the 1.1 views. Views built
between the two releases, none of them released, had vias at a thousandth
of the LEF's resistance in their SPEF, since that extraction set them in
the wrong unit; the views of release 1.1 are the first with the LEF's
values.

1.2 View changes from release 1.1 to release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.2 come from the ECO's layout (run 34), whose new
cells hold the clear sequence, the AHB slave's decode and the FIFO's space
decision and free count. A chip timed with the 1.1 views must be timed again
with the 1.2 views. The largest change of each figure, new less old, is
listed in the following tables, which ``scripts/view_changes.py`` printed
(at an input and clock slew of 0.0966 ns and an output load of 15 fF).
"Moved" counts the figures that changed by more than 10 ps. The first table
covers every pin; the second leaves out the AHB pins.

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.1 ns    1.2 ns    Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               68        59        ``ahb_haddr[13]`` (clk_fabric)        4.167     7.847     +3680 ps
slow    input hold                66        56        ``ahb_hwdata[13]`` (clk_fabric)       0.259     -1.130    -1388 ps
slow    clock-to-output, late     236       67        ``ahb_hrdata[8]`` (clk_fabric)        1.755     1.952     +197 ps
slow    clock-to-output, early    236       63        ``ahb_hrdata[8]`` (clk_fabric)        1.723     1.896     +173 ps
slow    clock insertion, late     2         1         ``clk_fabric``                        1.145     1.182     +38 ps
slow    clock insertion, early    2         0         ``clk_fabric``                        1.101     1.106     +5 ps
typ     input setup               68        57        ``ahb_haddr[13]`` (clk_fabric)        2.496     4.629     +2133 ps
typ     input hold                66        53        ``ahb_hwdata[13]`` (clk_fabric)       0.215     -0.570    -785 ps
typ     clock-to-output, late     236       51        ``ahb_hrdata[8]`` (clk_fabric)        1.128     1.239     +111 ps
typ     clock-to-output, early    236       45        ``ahb_hrdata[8]`` (clk_fabric)        1.110     1.205     +95 ps
typ     clock insertion, late     2         1         ``clk_fabric``                        0.755     0.770     +15 ps
typ     clock insertion, early    2         0         ``clk_fabric``                        0.727     0.732     +5 ps
fast    input setup               68        56        ``ahb_haddr[13]`` (clk_fabric)        1.540     2.857     +1318 ps
fast    input hold                66        51        ``ahb_hwdata[13]`` (clk_fabric)       0.176     -0.280    -456 ps
fast    clock-to-output, late     236       35        ``ahb_hrdata[8]`` (clk_fabric)        0.767     0.830     +64 ps
fast    clock-to-output, early    236       35        ``ahb_hrdata[8]`` (clk_fabric)        0.754     0.810     +56 ps
fast    clock insertion, late     2         0         ``clk_fabric``                        0.522     0.530     +8 ps
fast    clock insertion, early    2         0         ``clk_fabric``                        0.501     0.504     +4 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.1 ns    1.2 ns    Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               15        6         ``rst_fabric_n`` (clk_fabric)         0.653     1.811     +1158 ps
slow    input hold                13        4         ``rst_fabric_n`` (clk_core)           0.736     0.649     -87 ps
slow    clock-to-output, late     202       33        ``scan_out[6]`` (clk_core)            5.443     5.524     +80 ps
slow    clock-to-output, early    202       30        ``scan_out[6]`` (clk_core)            5.295     5.362     +68 ps
slow    clock insertion, late     2         1         ``clk_fabric``                        1.145     1.182     +38 ps
slow    clock insertion, early    2         0         ``clk_fabric``                        1.101     1.106     +5 ps
typ     input setup               15        4         ``rst_fabric_n`` (clk_fabric)         0.430     1.143     +713 ps
typ     input hold                13        3         ``rst_fabric_n`` (clk_core)           0.443     0.390     -53 ps
typ     clock-to-output, late     202       18        ``scan_out[6]`` (clk_core)            3.312     3.358     +47 ps
typ     clock-to-output, early    202       12        ``scan_out[6]`` (clk_core)            3.202     3.239     +38 ps
typ     clock insertion, late     2         1         ``clk_fabric``                        0.755     0.770     +15 ps
typ     clock insertion, early    2         0         ``clk_fabric``                        0.727     0.732     +5 ps
fast    input setup               15        3         ``rst_fabric_n`` (clk_fabric)         0.306     0.747     +441 ps
fast    input hold                13        1         ``rst_fabric_n`` (clk_core)           0.287     0.250     -37 ps
fast    clock-to-output, late     202       4         ``scan_out[6]`` (clk_core)            2.098     2.126     +27 ps
fast    clock-to-output, early    202       4         ``scan_out[6]`` (clk_core)            2.054     2.077     +23 ps
fast    clock insertion, late     2         0         ``clk_fabric``                        0.522     0.530     +8 ps
fast    clock insertion, early    2         0         ``clk_fabric``                        0.501     0.504     +4 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

The AHB address and control inputs ask up to 3.7 ns more setup at the slow
corner, since their new cones come from synthesis sized for its own wire
estimate, and the data inputs about 1 ns more (Inverell-RJA Runs, AHB input
buffers, section 5); every input still meets its 10 ns budget. The AHB
inputs ask up to 1.4 ns less hold. ``rst_fabric_n`` asks 1.16 ns more setup
against ``clk_fabric`` at the slow corner, since it now also raises the
clear request and reaches new reset pins. The read data outputs are up to
0.2 ns later, and the insertion of ``clk_fabric`` up to 38 ps later. The
insertion of ``clk_core`` moved by less than 10 ps, and the result link's
clock-to-output by up to 48 ps at the slow corner (``res_data[113]``, where
rerouted neighbours changed its wires), so chip-level timing against the AHB
ports and the result link must be done again with the 1.2 views.

1.3 View changes from release 1.2 to release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.3 come from a new layout (run 41) of the gated
design, with a new synthesis, placement, clock tree and repair, so every
figure moved. A chip timed with the 1.2 views must be timed again with the
1.3 views. The largest change of each figure, new less old, is listed in
the following tables, which ``scripts/view_changes.py`` printed (at an
input and clock slew of 0.0966 ns and an output load of 15 fF). "Moved"
counts the figures that changed by more than 10 ps. The first table covers
every pin; the second leaves out the AHB pins.

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.2 ns    1.3 ns    Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               68        67        ``ahb_haddr[13]`` (clk_fabric)        7.847     4.710     -3137 ps
slow    input hold                66        63        ``ahb_hwdata[12]`` (clk_fabric)       -1.233    0.192     +1425 ps
slow    clock-to-output, late     236       232       ``res_data[185]`` (clk_core)          3.928     2.900     -1028 ps
slow    clock-to-output, early    236       229       ``res_data[134]`` (clk_core)          3.132     3.995     +863 ps
slow    clock insertion, late     2         1         ``clk_core``                          2.174     2.298     +124 ps
slow    clock insertion, early    2         2         ``clk_core``                          1.890     2.020     +130 ps
typ     input setup               68        65        ``ahb_haddr[13]`` (clk_fabric)        4.629     2.863     -1767 ps
typ     input hold                66        61        ``ahb_hwdata[12]`` (clk_fabric)       -0.630    0.170     +800 ps
typ     clock-to-output, late     236       220       ``res_data[134]`` (clk_core)          2.038     2.625     +586 ps
typ     clock-to-output, early    236       224       ``res_data[134]`` (clk_core)          1.945     2.439     +494 ps
typ     clock insertion, late     2         1         ``clk_core``                          1.404     1.475     +71 ps
typ     clock insertion, early    2         2         ``clk_core``                          1.230     1.312     +82 ps
fast    input setup               68        67        ``ahb_haddr[13]`` (clk_fabric)        2.857     1.802     -1055 ps
fast    input hold                66        59        ``ahb_hwdata[12]`` (clk_fabric)       -0.316    0.139     +454 ps
fast    clock-to-output, late     236       226       ``res_data[134]`` (clk_core)          1.327     1.691     +365 ps
fast    clock-to-output, early    236       217       ``res_data[134]`` (clk_core)          1.274     1.595     +320 ps
fast    clock insertion, late     2         2         ``clk_core``                          0.951     1.009     +59 ps
fast    clock insertion, early    2         2         ``clk_core``                          0.837     0.902     +65 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.2 ns    1.3 ns    Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               15        15        ``rst_fabric_n`` (clk_fabric)         1.811     0.574     -1237 ps
slow    input hold                13        13        ``scan_in[0]`` (clk_fabric)           -1.559    -0.411    +1148 ps
slow    clock-to-output, late     202       201       ``res_data[185]`` (clk_core)          3.928     2.900     -1028 ps
slow    clock-to-output, early    202       198       ``res_data[134]`` (clk_core)          3.132     3.995     +863 ps
slow    clock insertion, late     2         1         ``clk_core``                          2.174     2.298     +124 ps
slow    clock insertion, early    2         2         ``clk_core``                          1.890     2.020     +130 ps
typ     input setup               15        13        ``rst_fabric_n`` (clk_fabric)         1.143     0.388     -754 ps
typ     input hold                13        13        ``scan_in[0]`` (clk_fabric)           -0.814    -0.186    +628 ps
typ     clock-to-output, late     202       193       ``res_data[134]`` (clk_core)          2.038     2.625     +586 ps
typ     clock-to-output, early    202       197       ``res_data[134]`` (clk_core)          1.945     2.439     +494 ps
typ     clock insertion, late     2         1         ``clk_core``                          1.404     1.475     +71 ps
typ     clock insertion, early    2         2         ``clk_core``                          1.230     1.312     +82 ps
fast    input setup               15        15        ``res_ready`` (clk_core)              0.511     0.009     -502 ps
fast    input hold                13        11        ``scan_in[0]`` (clk_fabric)           -0.430    -0.086    +344 ps
fast    clock-to-output, late     202       196       ``res_data[134]`` (clk_core)          1.327     1.691     +365 ps
fast    clock-to-output, early    202       188       ``res_data[134]`` (clk_core)          1.274     1.595     +320 ps
fast    clock insertion, late     2         2         ``clk_core``                          0.951     1.009     +59 ps
fast    clock insertion, early    2         2         ``clk_core``                          0.837     0.902     +65 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

The AHB inputs ask up to 3.1 ns less setup and 1.4 ns more hold than in
release 1.2, since their cones come from one synthesis again, as in release
1.1. The result link's outputs come from the output register behind its own
gate and tree: their clock-to-output moved by up to -1.03 ns (late) and
+0.86 ns (early) at the slow corner, within the 3.0 ns output budget. The
insertion of ``clk_core`` is up to 0.13 ns later at the slow corner.
``res_ready`` asks 0.50 ns less setup at the fast corner. Chip-level timing
against the AHB ports and the result link must be done again with the 1.3
views.

1.4 View changes from release 1.3 to release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 repairs three defects of release 1.3 at the fabric side and
the compute reset (Inverell-RJA Runs, release 1.3.1). A ``FIFO_STAT`` read
right behind a write of 1 to bit 8 now returns the bit cleared, the fabric
side refuses FIFO beats from the third ``clk_fabric`` edge after a compute
reset, and the host port takes the compute reset at a clock edge, so that
no input of the table banks' port registers changes between edges. The
ports and registers are unchanged.

Its views come from a new layout (run 44) of the repaired RTL, so every
figure moved. A chip timed with the 1.3 views must be timed again with the
1.3.1 views. The largest change of each figure, new less old, is listed in
the following tables, which ``scripts/view_changes.py`` printed (at an
input and clock slew of 0.0966 ns and an output load of 15 fF) against the
views of a rebuild of release 1.3 from its commit bf0f757, whose flow gave
run 40's final slack and area. "Moved" counts the figures that changed
by more than 10 ps. The first table covers every pin; the second leaves out
the AHB pins.

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.3 ns    1.3.1 ns  Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               68        64        ``ahb_hwdata[8]`` (clk_fabric)        0.452     1.703     +1251 ps
slow    input hold                66        63        ``scan_in[0]`` (clk_fabric)           -0.411    -1.442    -1031 ps
slow    clock-to-output, late     236       228       ``res_data[134]`` (clk_core)          4.261     3.252     -1009 ps
slow    clock-to-output, early    236       231       ``res_data[134]`` (clk_core)          3.995     3.125     -870 ps
slow    clock insertion, late     2         2         ``clk_core``                          2.298     2.175     -123 ps
slow    clock insertion, early    2         1         ``clk_core``                          2.020     1.862     -157 ps
typ     input setup               68        63        ``scan_in[1]`` (clk_core)             -0.791    -0.069    +722 ps
typ     input hold                66        60        ``scan_in[1]`` (clk_core)             1.052     0.465     -587 ps
typ     clock-to-output, late     236       215       ``res_data[134]`` (clk_core)          2.625     2.046     -578 ps
typ     clock-to-output, early    236       221       ``res_data[134]`` (clk_core)          2.439     1.968     -471 ps
typ     clock insertion, late     2         2         ``clk_core``                          1.475     1.397     -78 ps
typ     clock insertion, early    2         1         ``clk_core``                          1.312     1.211     -101 ps
fast    input setup               68        61        ``scan_in[1]`` (clk_core)             -0.585    -0.152    +433 ps
fast    input hold                66        53        ``scan_in[1]`` (clk_core)             0.757     0.391     -365 ps
fast    clock-to-output, late     236       214       ``res_data[134]`` (clk_core)          1.691     1.358     -333 ps
fast    clock-to-output, early    236       214       ``res_data[134]`` (clk_core)          1.595     1.311     -283 ps
fast    clock insertion, late     2         2         ``clk_core``                          1.009     0.952     -57 ps
fast    clock insertion, early    2         1         ``clk_core``                          0.902     0.828     -74 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

======  ========================  ========  ========  ====================================  ========  ========  =========
Corner  Figure                    Figures   Moved     Largest change at                     1.3 ns    1.3.1 ns  Change
======  ========================  ========  ========  ====================================  ========  ========  =========
slow    input setup               15        15        ``scan_in[1]`` (clk_core)             -1.127    0.070     +1197 ps
slow    input hold                13        13        ``scan_in[0]`` (clk_fabric)           -0.411    -1.442    -1031 ps
slow    clock-to-output, late     202       195       ``res_data[134]`` (clk_core)          4.261     3.252     -1009 ps
slow    clock-to-output, early    202       198       ``res_data[134]`` (clk_core)          3.995     3.125     -870 ps
slow    clock insertion, late     2         2         ``clk_core``                          2.298     2.175     -123 ps
slow    clock insertion, early    2         1         ``clk_core``                          2.020     1.862     -157 ps
typ     input setup               15        15        ``scan_in[1]`` (clk_core)             -0.791    -0.069    +722 ps
typ     input hold                13        13        ``scan_in[1]`` (clk_core)             1.052     0.465     -587 ps
typ     clock-to-output, late     202       184       ``res_data[134]`` (clk_core)          2.625     2.046     -578 ps
typ     clock-to-output, early    202       189       ``res_data[134]`` (clk_core)          2.439     1.968     -471 ps
typ     clock insertion, late     2         2         ``clk_core``                          1.475     1.397     -78 ps
typ     clock insertion, early    2         1         ``clk_core``                          1.312     1.211     -101 ps
fast    input setup               15        15        ``scan_in[1]`` (clk_core)             -0.585    -0.152    +433 ps
fast    input hold                13        13        ``scan_in[1]`` (clk_core)             0.757     0.391     -365 ps
fast    clock-to-output, late     202       183       ``res_data[134]`` (clk_core)          1.691     1.358     -333 ps
fast    clock-to-output, early    202       183       ``res_data[134]`` (clk_core)          1.595     1.311     -283 ps
fast    clock insertion, late     2         2         ``clk_core``                          1.009     0.952     -57 ps
fast    clock insertion, early    2         1         ``clk_core``                          0.902     0.828     -74 ps
======  ========================  ========  ========  ====================================  ========  ========  =========

The AHB inputs ask up to 1.25 ns more setup at the slow corner (within the
10 ns input budget of a 20 ns cycle), and the result link's clock-to-output
is up to 1.01 ns shorter (late) and 0.87 ns shorter (early). The insertion of
``clk_core`` is up to 0.16 ns shorter at the slow corner. Chip-level timing
against the AHB ports and the result link must be done again with the 1.3.1
views.

2 Outline and pins
------------------

The outline is 3,838.56 x 979.02 um (3.758 mm2), with the core at 10.08 um
from the west and east edges and 11.34 um from the north and south edges.
All signal pins are on Metal2 (north and south edges) or Metal3 (west
edge), 0.2 um wide at the block edge. The pins are listed by edge in the
following table, with positions from the lower left corner of the block.

=================================  =====  =====  ======  ==========================
Pins                               Count  Edge   Layer   Span
=================================  =====  =====  ======  ==========================
AHB request (``ahb_hsel``,         53     north  Metal2  x 1,426.56 to 1,526.40 um
``ahb_haddr``, ``ahb_htrans[1]``,
``ahb_hwrite``, ``ahb_hsize``,
``ahb_hready``, ``ahb_hwdata``)
AHB response (``ahb_hreadyout``,   34     north  Metal2  x 2,311.68 to 2,375.04 um
``ahb_hresp``, ``ahb_hrdata``)
Result link (``res_valid``,        195    south  Metal2  x 1,340.16 to 2,618.88 um
``res_ready``, ``res_last``,
``res_data``)
``clk_core``                       1      west   Metal3  y 446.88 um
``clk_fabric``                     1      west   Metal3  y 789.60 um
``rst_core_n``                     1      west   Metal3  y 658.56 um
``rst_fabric_n``                   1      west   Metal3  y 787.92 um
``scan_en``                        1      west   Metal3  y 416.64 um
``scan_mode``                      1      west   Metal3  y 661.92 um
``scan_in[7:0]``                   8      west   Metal3  y 189.84 to 759.36 um
``scan_out[7:0]``                  8      west   Metal3  y 480.48 to 497.28 um
=================================  =====  =====  ======  ==========================

``ahb_htrans[0]`` is not read (HTRANS[1] alone tells a transfer from none),
and its pin lies apart at x = 835.20 um. Every other input except the two
clocks drives one buffer within 50 um of its pin, and its net, buffer and
antenna diode load the chip's driver with at most 14.2 fF, the pin
capacitance of ``ahb_hwdata[19]`` in the slow view. The clock pins drive
the root buffers of their trees, 22.0 fF (``clk_core``) and 22.3 fF
(``clk_fabric``). Every output is driven by an ``sg13g2_buf_4`` of its own
within 50 um of its pin. The block draws nothing on
TopMetal2 and keeps its signal wires on Metal1 to Metal5.

3 Power
-------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4.0 um
wide at a pitch of 50.4 um across the whole height, which the chip grid must
join from TopMetal2. The chip grid must cross every strap of each net with
at least two TopMetal2 straps, at a quarter and at three quarters of the
block height (near y = 245 um and y = 734 um), with vias at every crossing.
Run 45 measured the block's static drop with exactly these
crossings as ideal feed points (150 on ``VDD`` and 152 on ``VSS``). The
figures are listed in the following table; the power figures rest on the
typical corner alone and are estimates (Inverell-RJA Runs, release 1.3.1,
and power of release 1.3).

=========================================  =============  ==========================
Item                                       Value          Run
=========================================  =============  ==========================
Power, typical corner, workload test       34.2 mW        sign-off
of which clock network                     8.1 mW         sign-off
of which registers                         17.5 mW        sign-off
of which combinational logic               7.7 mW         sign-off
of which SRAM macros                       0.9 mW         sign-off
Power, compute phase of the workload       81.6 mW        ``make power-workload-busy``
Power, idle, both clocks running           13.0 mW        ``make power-idle``
of which clock network                     5.3 mW         ``make power-idle``
of which registers                         6.6 mW         ``make power-idle``
of which combinational logic               1.2 mW         ``make power-idle``
Static drop, worst rail                    0.035%         sign-off
=========================================  =============  ==========================

The workload test loads the cameras and both tables for about two thirds of
its run before it writes 1,000 observations, so its figure lies far below
the compute phase's, which a chip's power budget for sustained work should
take. Idle means both clocks at their periods, tables and cameras loaded,
``run`` set, the FIFO empty and the last result gone; only the slot
counters, live bits and advance enables of the lanes, the tree up to the
gates and about 700 ungated control registers are clocked then. Release 1.2
drew 87.4 mW on the workload test and about as much idle.

The limit of 3% per rail is shared with the chip grid, whose drop adds to
the block's, so the chip's share is 3% less the block's figure.

4 Clocks and timing
-------------------

``clk_core`` (7.5 ns) and ``clk_fabric`` (20 ns) are asynchronous and need no
balancing against each other. ``clk_core`` runs from its pin along a trunk
in the middle of the band to the centre of the strip and branches there to
the two lanes and the centre column (Inverell-RJA Specification, section
8.1). The insertion delay and skew of each clock at its registers, from the
routed layout with the parasitics of each corner and nominal delays, are
listed in the following table (``make check-clocks``). The targets of the
specification's section 8.1 are met. Sign-off gives a mean insertion of
2.167 ns and a spread of 0.263 ns at the slow corner, and a skew of
0.077 ns among the port registers, in agreement with the table. The timing views include the insertion
delay.

==============  ======  ===================  ===================  =============
Clock           Corner  Insertion, mean      Insertion, range     Skew
==============  ======  ===================  ===================  =============
``clk_core``    slow    2.176 ns             2.029 to 2.296 ns    0.267 ns
``clk_core``    fast    0.921 ns             0.858 to 0.966 ns    0.108 ns
``clk_fabric``  slow    1.161 ns             1.143 to 1.182 ns    0.039 ns
``clk_fabric``  fast    0.485 ns             0.477 to 0.499 ns    0.022 ns
==============  ======  ===================  ===================  =============

The block's port budgets are counted from the mean arrival of its own clock
tree at the port registers, which the timing views include. The budgets are
listed in the following table.

====================  ===============  =============================
Interface             Clock            Input and output delay
====================  ===============  =============================
AHB-Lite (``ahb_*``)  ``clk_fabric``   10 ns
Result link           ``clk_core``     3.0 ns
``rst_fabric_n``      ``clk_fabric``   10 ns (release)
``rst_core_n``        none             bounded to 7.5 ns, asynchronous
====================  ===============  =============================

The constraints assume a driver of the strength of ``sg13g2_buf_4`` on every
input and 15 fF on every output. The worst slack of run 45 over
all path groups is listed in the following table. The worst setup slack in
func at the slow corner is that of ``clk_core``, +0.510 ns, and that of
``clk_fabric`` +2.241 ns; the recovery checks read +3.813 ns and the
removal checks +0.818 ns (+0.282 ns at the fast corner). The SRAM data,
address and enable pins get hold margin of their own in the repair, and
sign-off's worst hold path at the fast corner, +0.114 ns, runs from a
multiplier's partial product to a scan data pin of lane 0's sequencer; no
SRAM pin is among the five worst hold paths of any group.

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   slow    +0.510 ns     +0.366 ns
func   typ     +2.555 ns     +0.206 ns
func   fast    +3.193 ns     +0.114 ns
shift  slow    +5.612 ns     +0.366 ns
shift  typ     +6.383 ns     +0.206 ns
shift  fast    +6.829 ns     +0.114 ns
=====  ======  ============  ============

5 Resets and start-up
---------------------

``rst_fabric_n`` must be released synchronously to ``clk_fabric``.
``rst_core_n`` can be released at any time. Each reset must last at least 5
``clk_fabric`` cycles (100 ns). After power-up the
host must write the camera registers and both tables before it sets
``CTRL.run``, since they have no reset.

The compute reset leaves its synchronizer in the centre column and reaches
its 2,024 reset pins through a tree of four levels (specification, section
8.2). The two reset pins on the west edge are laid out as long wires: behind
each pin's buffer a chain of two ``sg13g2_buf_16`` repeaters, at most
1,400 um apart, runs east along the band to the centre of the reset's
loads, where a tree of clusters reaches them. The repeater and spacing are
derived from the slow corner's wire (0.438 ohm and 0.164 fF per micron) and
cell tables: ``sg13g2_buf_16`` is the fastest repeater per micron, with a
stage of least delay per micron of 1,400 um (0.238 ns per mm, far-end slew
0.21 ns), so each reset takes two stages. ``rst_fabric_n`` crosses 2.2 mm to
its 97 loads in the fabric logic (89 reset pins) through six repeaters, its
pin's buffer, the chain and a tree of three levels; ``rst_core_n`` crosses
1.8 mm to its synchronizers through six, of which two are repair buffers on
the wire from its pin's buffer to the chain. In release 1.3.1 no reset pin
sits behind more than 6 repeaters (the flow's guard allows 12), and
``scan_mode``, which selects the reset pins' source, gets the same chain of
three ``sg13g2_buf_16`` behind its pin's buffer. The views include their
delay.
In run 22 the recovery and removal slack at the fabric reset pins, with the
reset released at its budget of 10 ns and each corner's parasitics, are
listed in the following table against run 21, whose fabric reset ran
through strings of up to 29 repair buffers.

======  ==================  ==================  ==================  ==================
Corner  Recovery, run 21    Recovery, run 22    Removal, run 21     Removal, run 22
======  ==================  ==================  ==================  ==================
slow    +3.865 ns           +7.673 ns           +3.646 ns           +1.149 ns
typ     +6.025 ns           +8.275 ns           +2.198 ns           +0.738 ns
fast    +7.232 ns           +8.621 ns           +1.401 ns           +0.504 ns
======  ==================  ==================  ==================  ==================

The views of run 22 gave ``rst_fabric_n`` a setup of 0.653 ns and a hold of
0.133 ns against ``clk_fabric`` at the slow corner (0.306 and 0.033 ns at
the fast corner); run 21's gave 4.382 and -2.300 ns. Those of release 1.2
(run 34) give 1.811 and 0.167 ns at the slow corner (0.747 and 0.025 ns at
the fast corner), equal to the block's within 0.1 ps, since the pin now
also raises the clear request and reaches the new reset pins of the clear
sequence. Those of release 1.3 (run 41) give a setup of 0.574 ns at the
slow corner, and those of release 1.3.1 (run 45) a setup of 0.681 ns.

A reset of one domain empties the FIFO through the clear sequence of the
interface document (section 6.2), which waits for both clocks and never ends
early, so either clock can run slow or stand still while the other domain is
in reset, as it does while a PLL locks. No rule on the ratio of the clocks
remains. With both clocks running at their stated periods, ``FIFO_STAT`` bit
16 falls and the FIFO accepts beats at most 13 ``clk_fabric`` and 9
``clk_core`` edges (328 ns) after the later release, or twice that where the
reset met a clear already running. A host that polls bit 16 after a fabric
reset before it writes the FIFO or reaches the compute side gets no ERROR;
after a compute reset, bit 16 rises 2 to 3 ``clk_fabric`` edges after the
fabric side can see it, and beats taken before then are emptied with the
FIFO. Accesses to ``ID`` and ``FIFO_STAT`` are answered in the first cycle
after the release. ``rst_core_n`` must span 4 rising edges of ``clk_core`` in
addition to the 5 ``clk_fabric`` cycles, so that the bank ports and the
host port take it.

6 Scan
------

Every flop is a scan flop, and no chain crosses a clock. The chains are
listed in the following table. ``inverell_rja_scan_chains.txt`` lists the
flops of each chain in shift order, from ``scan_in`` to ``scan_out``.

=====  ===============  ======
Chain  Clock            Flops
=====  ===============  ======
0      ``clk_fabric``   337
1      ``clk_core``     1,897
2      ``clk_core``     1,897
3      ``clk_core``     1,897
4      ``clk_core``     1,898
5      ``clk_core``     1,897
6      ``clk_core``     1,897
7      ``clk_core``     1,897
=====  ===============  ======

In shift mode ``scan_en`` and ``scan_mode`` are 1, both clocks run at 20 MHz
and the tester holds both resets inactive. In ``scan_mode`` the reset
synchronizers pass the reset pins through.

7 Fill and density
------------------

The block's GDS carries no metal, active or poly fill, and nothing on
TopMetal2, which the chip grid owns. The chip's fill must therefore cover the
block's area, between its wires, and the kit's density rules are met at chip
level only. The global densities of the block alone, measured by the kit's
density deck on the GDS of the frozen layout (run 8 of the run table), are
listed in the following table. The layout of run 22 has the same outline,
macros and grid, and was not measured again.

==========  ==========  ================
Layer       Block       Kit's range
==========  ==========  ================
Activ       33.0%       35% to 55%
GatPoly     21.0%       at least 15%
Metal1      27.9%       35% to 60%
Metal2      14.3%       35% to 60%
Metal3      19.2%       35% to 60%
Metal4      14.1%       35% to 60%
Metal5      21.0%       35% to 60%
TopMetal1   15.4%       25% to 70%
TopMetal2   0.0%        25% to 70%
==========  ==========  ================

The block's timing was signed off without fill. Floating fill adds coupling
capacitance to the block's wires, against which the slack of section 4 is
the only margin.

8 Known limits
--------------

The following limits of the layout concern the chip.

- The block meets the kit's density rules only with the chip's fill
  (section 7).
- After a compute reset that ``clk_fabric`` slept through, the fabric side
  sees the reset 2 to 3 of its edges after the clock starts, and beats taken
  before then are emptied with the FIFO (section 5).
- Sign-off's DRC ran without the kit's extra rules, which take about two
  hours at this size. They run apart on the release GDS (Inverell-RJA Runs,
  release 1.3.1, section 5), and density is not checked (section 7).
- The port budgets of the hand-off SDC name clock pins inside the block,
  which a chip-level SDC must keep or replace by its own latency figures.
- The views of releases 1.0 to 1.3 are superseded (sections 1.1 to 1.4).

9 Run
-----

The figures of this document come from the layout of release 1.3.1, run
45 (the layout of run 44), its whole sign-off and the project's checks on
it, and its power runs (Inverell-RJA Runs, release 1.3.1). The reset pin
and repeater counts along the reset wires of section 5 come from release
1.3's layout and were not counted again, except the deepest repeater
count, which the flow's guard reads in every run. The densities of section
7 come from run 8, and the pin loads of section 2 from release 1.1's
layout; neither was measured again.
