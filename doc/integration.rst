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

``make handoff`` builds every view from a clean checkout of this repository
into ``build/flow/handoff`` (``make signoff`` builds it too). None of them is
kept in the repository. ``MANIFEST.csv`` in that folder lists each file with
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
extracts the layout; the views of release 1.0 had vias at a tenth of it. The hand-off SDC is written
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
which the chip derates as it does any cell. ``rst_core_n`` has no clocked
budget and is not compared. The largest differences of run 21, view
less block, are listed in the following table. Every figure is within its
tolerance but the hold of ``rst_fabric_n``: the views ask a hold of
-2.300 ns against ``clk_fabric`` at the slow corner where the block needs
-2.667 ns, 0.37 ns more than needed (section 8). The largest setup
difference is 2.1 ps and the largest clock-to-output difference 9.5 ps
(``res_data[107]``, slow), since every output has a buffer of its own beside
its pin.

======  ===============  ===============  ===================  ===================
Corner  Setup            Hold             Clock-to-out, late   Clock-to-out, early
======  ===============  ===============  ===================  ===================
slow    +0.7 ps          +367.5 ps        -9.5 ps              -8.4 ps
typ     +1.2 ps          +194.2 ps        -5.3 ps              -4.6 ps
fast    +2.1 ps          +113.7 ps        -2.6 ps              -2.7 ps
======  ===============  ===============  ===================  ===================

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
antenna diode load the chip's driver with at most 12.3 fF, the pin
capacitance of ``scan_en`` in the slow view. The clock pins drive the root
buffers of their trees, 30.1 fF (``clk_core``) and 19.9 fF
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
Run 21 measured the block's static drop with exactly these
crossings as ideal feed points (150 on ``VDD`` and 152 on ``VSS``). The
figures are listed in the following table.

==================================  =============  ===========
Item                                Value          Run
==================================  =============  ===========
Power, typical corner, workload     87.3 mW        sign-off
of which clock network              24.3 mW        sign-off
Static drop, ``VDD``                0.077%         sign-off
Static drop, ``VSS``                0.050%         sign-off
==================================  =============  ===========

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
2.278 ns and a spread of 0.247 ns at the slow corner, and a skew of
0.080 ns among the port registers. The timing views include the insertion
delay.

==============  ======  ===================  ===================  =============
Clock           Corner  Insertion, mean      Insertion, range     Skew
==============  ======  ===================  ===================  =============
``clk_core``    slow    2.195 ns             2.073 to 2.311 ns    0.239 ns
``clk_core``    fast    0.895 ns             0.844 to 0.937 ns    0.093 ns
``clk_fabric``  slow    1.103 ns             1.083 to 1.127 ns    0.043 ns
``clk_fabric``  fast    0.459 ns             0.446 to 0.463 ns    0.017 ns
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
input and 15 fF on every output. The worst slack of run 21 over
all path groups is listed in the following table. The worst setup slack in
func at the slow corner is that of ``clk_core``, +0.293 ns; the compute
reset's recovery check reads +3.916 ns and ``clk_fabric`` +3.008 ns. The
SRAM data, address and enable pins get hold margin of their own in the
repair, and sign-off's worst hold path at the fast corner, +0.117 ns, ends
at no SRAM pin.

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   slow    +0.293 ns     +0.339 ns
func   typ     +1.999 ns     +0.206 ns
func   fast    +2.756 ns     +0.117 ns
shift  slow    +5.831 ns     +0.339 ns
shift  typ     +6.503 ns     +0.206 ns
shift  fast    +6.891 ns     +0.117 ns
=====  ======  ============  ============

5 Resets and start-up
---------------------

``rst_fabric_n`` must be released synchronously to ``clk_fabric``.
``rst_core_n`` can be released at any time. Each reset must last at least 5
``clk_fabric`` cycles (100 ns) with both clocks running. After power-up the
host must write the camera registers and both tables before it sets
``CTRL.run``, since they have no reset.

The compute reset leaves its synchronizer in the centre column and reaches
its 2,024 reset pins through a tree of four levels (specification, section
8.2). The two reset pins reach their synchronizers, and ``rst_fabric_n``
its 97 reset pins directly, through strings of repair buffers from the west
edge (up to 23 and 29 deep), whose delay the views include.

Both clocks must run at their stated periods while either reset is asserted.
A fabric reset clears the FIFO write pointer on the third ``clk_fabric`` edge
after the pin falls (at least 40 ns), and the compute side must hold its copy
of the pointer before that, which takes up to four ``clk_core`` edges (30 ns
at 7.5 ns). A compute clock slower than 10 ns during a fabric reset can let
the compute side read a stale FIFO entry.

6 Scan
------

Every flop is a scan flop, and no chain crosses a clock. The chains are
listed in the following table. ``inverell_rja_scan_chains.txt`` lists the
flops of each chain in shift order, from ``scan_in`` to ``scan_out``.

=====  ===============  ======
Chain  Clock            Flops
=====  ===============  ======
0      ``clk_fabric``   332
1      ``clk_core``     1,890
2      ``clk_core``     1,890
3      ``clk_core``     1,890
4      ``clk_core``     1,889
5      ``clk_core``     1,890
6      ``clk_core``     1,890
7      ``clk_core``     1,890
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
listed in the following table. The layout of run 21 has the same outline,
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
- The FIFO pointer clear of a fabric reset relies on both clocks running at
  their stated periods during the reset, with about 10 ns of margin
  (section 5).
- Sign-off's DRC ran without the kit's extra rules, which take over two
  hours at this size. Separate runs with them found no marker on two
  earlier layouts of the same outline; the layout of run 21 was not run
  with them, and a run on run 19's layout was stopped unfinished.
- The port budgets of the hand-off SDC name clock pins inside the block,
  which a chip-level SDC must keep or replace by its own latency figures.
- The views ask of ``rst_fabric_n`` up to 0.37 ns more hold than the block
  needs (section 1), which costs the chip margin on that reset.
- This layout is not released: its ``make signoff`` ends with the view
  check's failure above, and the sign-off command's release run was not
  run. A clean clone rebuilt it byte for byte and its whole sign-off passed.
  Release 1.0 (commit 2691428) is the last release.

9 Run
-----

The figures of this document come from the layout built from the flow of
commit 6e3f22b, its whole sign-off and ``make check`` on it (Inverell-RJA
Runs, run 21, and the record of the reset trees). The densities of section
7 come from run 8.
