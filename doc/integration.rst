Inverell-RJA Integration Notes
==============================

Inverell-RJA is one hard macro, ``inverell_rja``, of 3,838.56 x 979.02 um on
IHP SG13G2, placed between the bundle-adjustment solver (north) and the
normal-equation accumulator (south). It runs a 133.33 MHz compute clock and
a 50 MHz AHB-Lite fabric clock and holds six SRAM macros. This document is
its datasheet for the top-level owner: views, outline and pins, power,
clocks and timing, resets, scan, fill and the known limits of release 1.0.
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
the fast view carries the fast clock-to-output. The hand-off SDC is written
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
budget and is not compared. The largest differences of the release, view
less block, are listed in the following table. Every figure is within its
tolerance. The largest setup and hold differences are below 3 ps. The
views give the result outputs a clock-to-output up to 22.7 ps
(``res_data[15]``, slow) below the block's, within the 1% that a figure of
3.0 ns allows, so a chip that times the result link to within 25 ps should
add that much.

======  ===============  ===============  ===================  ===================
Corner  Setup            Hold             Clock-to-out, late   Clock-to-out, early
======  ===============  ===============  ===================  ===================
slow    +1.8 ps          +0.3 ps          -20.1 ps             -22.7 ps
typ     +2.3 ps          +0.3 ps          -10.8 ps             -13.0 ps
fast    +2.9 ps          +0.3 ps          -6.3 ps              -7.3 ps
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
antenna diode load the chip's driver with at most 20.6 fF, the pin
capacitance of ``scan_en`` in the slow view. The clock pins drive the root
buffers of their trees, 27.0 fF (``clk_core``) and 22.0 fF
(``clk_fabric``). The block draws nothing on
TopMetal2 and keeps its signal wires on Metal1 to Metal5.

3 Power
-------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4.0 um
wide at a pitch of 50.4 um across the whole height, which the chip grid must
join from TopMetal2. The chip grid must cross every strap of each net with
at least two TopMetal2 straps, at a quarter and at three quarters of the
block height (near y = 245 um and y = 734 um), with vias at every crossing.
Run 16 measured the block's static drop with exactly these
crossings as ideal feed points (150 on ``VDD`` and 152 on ``VSS``). The
figures are listed in the following table.

==================================  =============  ===========
Item                                Value          Run
==================================  =============  ===========
Power, typical corner, workload     87.6 mW        sign-off
of which clock network              24.5 mW        sign-off
Static drop, ``VDD``                0.063%         sign-off
Static drop, ``VSS``                0.057%         sign-off
==================================  =============  ===========

The limit of 3% per rail is shared with the chip grid, whose drop adds to
the block's, so the chip's share is 3% less the block's figure.

4 Clocks and timing
-------------------

``clk_core`` (7.5 ns) and ``clk_fabric`` (20 ns) are asynchronous and need no
balancing against each other. ``clk_core`` runs from its pin along a trunk
in the middle of the band to the centre of the strip and branches there to
the two lanes and the centre column (Inverell-RJA Specification, section
8.1). The insertion delay and skew of each clock at its registers and macro
clock pins, from the routed layout with its parasitics, are listed in the
following table (``make check-clocks``, with the nominal extraction). The
targets of the specification's section 8.1 are met. Sign-off gives a clock
skew figure of 0.322 ns, which it does not check against a limit and which
is measured its own way, and a skew of 0.082 ns among the port registers. The timing
views include the insertion delay.

==============  ======  ===================  ===================  =============
Clock           Corner  Insertion, mean      Insertion, range     Skew
==============  ======  ===================  ===================  =============
``clk_core``    slow    2.294 ns             2.168 to 2.435 ns    0.267 ns
``clk_core``    fast    1.017 ns             0.973 to 1.064 ns    0.091 ns
``clk_fabric``  slow    1.106 ns             1.081 to 1.125 ns    0.044 ns
``clk_fabric``  fast    0.501 ns             0.490 to 0.510 ns    0.020 ns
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
input and 15 fF on every output. The worst slack of run 16 over
all path groups is listed in the following table. The worst setup slack in
func at the slow corner is a recovery check of the compute reset
(+0.354 ns); that of ``clk_core`` is +0.406 ns and that of ``clk_fabric``
+3.630 ns. The SRAM data, address and enable pins get 0.1 ns of hold margin
of their own in the repair. Sign-off lists no SRAM pin among its worst hold
paths, and the router reads at least +0.189 ns there at the fast corner
with the fast SPEF.

=====  ======  ============  ============
Mode   Corner  Setup         Hold
=====  ======  ============  ============
func   slow    +0.354 ns     +0.338 ns
func   typ     +2.057 ns     +0.216 ns
func   fast    +2.778 ns     +0.125 ns
shift  slow    +5.893 ns     +0.338 ns
shift  typ     +6.531 ns     +0.216 ns
shift  fast    +6.897 ns     +0.125 ns
=====  ======  ============  ============

5 Resets and start-up
---------------------

``rst_fabric_n`` must be released synchronously to ``clk_fabric``.
``rst_core_n`` can be released at any time. Each reset must last at least 5
``clk_fabric`` cycles (100 ns) with both clocks running. After power-up the
host must write the camera registers and both tables before it sets
``CTRL.run``, since they have no reset.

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
listed in the following table. The release layout has the same outline,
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

The following limits of release 1.0 concern the chip.

- The block meets the kit's density rules only with the chip's fill
  (section 7).
- The FIFO pointer clear of a fabric reset relies on both clocks running at
  their stated periods during the reset, with about 10 ns of margin
  (section 5).
- Sign-off's DRC ran without the kit's extra rules, which take over two
  hours at this size. Separate runs with them found no marker on two
  earlier layouts of the same outline, and the release layout was not run
  with them.
- The port budgets of the hand-off SDC name clock pins inside the block,
  which a chip-level SDC must keep or replace by its own latency figures.
- The views give the result outputs a clock-to-output up to 23 ps below
  the block's own at the slow corner, within the view check's tolerance
  (section 1).

9 Run
-----

The figures of this document come from the layout built from the flow of
commit ca22ee6, its whole sign-off and ``make check`` on it (Inverell-RJA
Runs, run 16, and the release record). The densities of section 7 come
from run 8.
