Inverell-RJA Integration Notes
==============================

Inverell-RJA is delivered as one hard macro, ``inverell_rja``, to be placed
between the bundle-adjustment solver (north) and the normal-equation
accumulator (south). This document gives what the top-level owner needs to
place, connect, time and test it. The ports and registers are given in the
interface document.

1 Views
-------

The hand-off views are built by ``make gds views`` from this repository and
are listed in the following table. None of them is kept in the repository.

=============================  ====================================================
View                           File under ``build/flow``
=============================  ====================================================
Layout                         ``6_final.gds``
Abstract                       ``views/inverell_rja.lef``
Timing, slow (1.08 V 125 C)    ``views/inverell_rja_slow.lib``
Timing, typ (1.20 V 25 C)      ``views/inverell_rja_typ.lib``
Timing, fast (1.32 V -40 C)    ``views/inverell_rja_fast.lib``
Netlist                        ``6_final.v``
Parasitics                     ``6_final.spef``
Scan chains, in shift order    ``reports/scan_chains.txt``
Constraints                    ``constraints/func.sdc``, ``constraints/shift.sdc``
Reference model                ``model/rja_model.py``
=============================  ====================================================

Each timing view is written in a session with only its own corner loaded, so
that the fast view carries the fast clock-to-output of the block. The
typical view is meant for chip-level power and typical timing estimates, and
sign-off times the block at the slow and fast corners only.

2 Placement and pins
--------------------

The macro is 3,838.56 x 979.02 um. The AHB-Lite pins lie on the north edge
in the two spans beside the FIFO macro of the north row, and the result link
on the south edge in the two spans beside the FIFO macro of the south row, so
the solver and the accumulator should abut those edges. Clocks, resets and
scan pins are on the west edge inside the middle band. All signal pins are on
Metal2 to Metal5, and the block draws nothing on TopMetal2.

3 Power
-------

The supply pins ``VDD`` and ``VSS`` are the block's TopMetal1 straps, 4.0 um
wide at a pitch of 50.4 um, which the chip grid must join from TopMetal2. The
chip grid must cross every strap of each net with at least two TopMetal2
straps, at a quarter and at three quarters of the block height (near
y = 245 um and y = 734 um), with vias at every crossing. The block's own
static drop is measured by sign-off with exactly these crossings as ideal
feed points. The limit of 3% per rail is shared with the chip grid, whose drop
adds to the block's, so the chip's share is 3% minus the block's figure in
the README.

4 Clocks and timing
-------------------

``clk_core`` (7.5 ns) and ``clk_fabric`` (20 ns) are asynchronous and need no
balancing against each other. The block's port budgets are counted from the
mean arrival of its own clock tree at the port registers, which the timing
views include. The budgets are listed below.

====================  ===============  =============================
Interface             Clock            Input and output delay
====================  ===============  =============================
AHB-Lite (``ahb_*``)  ``clk_fabric``   10 ns
Result link           ``clk_core``     3.0 ns
``rst_fabric_n``      ``clk_fabric``   10 ns (release)
``rst_core_n``        none             bounded to 7.5 ns, asynchronous
====================  ===============  =============================

The constraints assume a driver of the strength of ``sg13g2_buf_4`` on every
input and 15 fF on every output.

5 Resets and start-up
---------------------

``rst_fabric_n`` must be released synchronously to ``clk_fabric``.
``rst_core_n`` can be released at any time. Each reset must last at least 5
``clk_fabric`` cycles with both clocks running. After power-up the host must
write the camera registers and both tables before it sets ``CTRL.run``, since
they have no reset.

Both clocks must run at their stated periods while either reset is asserted.
A fabric reset clears the FIFO write pointer on the third ``clk_fabric`` edge
after the pin falls (at least 40 ns), and the compute side must hold its copy
of the pointer before that, which takes up to four ``clk_core`` edges (30 ns
at 7.5 ns). A compute clock slower than 10 ns during a fabric reset can let
the compute side read a stale FIFO entry.

6 Scan
------

Every flop is a scan flop. Chain 0 holds the 332 flops of ``clk_fabric``,
chains 1 to 7 the compute flops in chains of 1,889 or 1,890. In shift mode
``scan_en`` and ``scan_mode`` are 1, both clocks run at 20 MHz and the tester
holds both resets inactive. In ``scan_mode`` the reset synchronizers pass the
reset pins through.

7 Fill and density
------------------

The block's GDS carries no metal, active or poly fill, and nothing on
TopMetal2, which the chip grid owns. The chip's fill must therefore cover the
block's area, between its wires, and the kit's density rules are met at chip
level only. The global densities of the block alone, measured by the kit's
density deck on the GDS of the frozen layout (run 8 of the run table), are
listed in the following table.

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
capacitance to the block's wires, against which the slack in the README is
the only margin.
