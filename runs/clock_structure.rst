Clock structure and hold margin at the SRAMs
============================================

The tree builder had built the tree of ``clk_core`` on its own: a root
buffer at the west pin, a repeater half way and a branch point near the
centre of the strip, below which the branches ran to clusters anywhere in the
lanes. The worst setup path at commit fe2e925 ran inside lane 0 and its
launch and capture clock paths parted just after the branch point, so 0.078
ns of the 0.27 ns that the clock cost it came back as common path. A
structure designed from the data flow was built against it: a trunk of
``sg13g2_buf_16`` repeaters along the middle of the band to the centre of
the strip, a branch point there, and fixed taps at the centre of each lane's
half and in the centre column, each taking the clock pins of its own
modules, with the builder's tree below the taps. In the same runs the SRAM
data, address and enable pins got a hold margin of their own in the repair.

1 Tries that failed
-------------------

Three forms of the designed structure did not work and were dropped. A
trunk handed to the builder with ``-clk_nets`` for its last net and every
clock gate's output got a tree on each net, but the gated trees were not
balanced against the rest (hold at -2.52 ns before repair). A trunk of
repeaters 480 um apart, with the builder then building from the port, came
out three levels deeper than the builder's own tree (latency 2.34 to 2.46 ns
against 2.14 to 2.26 ns at the tree). Taps for the lanes alone left the
centre column's 3,100 registers on the trunk's own net, which was kept from
the builder, so they got no tree (7.5 ns of slew).

2 Tree and global route
-----------------------

The trunk with three taps was compared with the builder's tree at the tree
and at global route, with the same scripts and 4 threads. The figures are
the flow's own, at nominal RC, and are listed in the following table.

================================  ===================  ===================
Figure                            Builder's tree       Trunk and taps
================================  ===================  ===================
Latency at the tree (builder)     2.141 to 2.264 ns    2.031 to 2.257 ns
Skew at the tree (builder)        123 ps               226 ps
Setup before repair, slow         -0.551 ns            -0.475 ns
Hold before repair, fast          -0.835 ns            -0.701 ns
Setup at global route, slow       +0.568 ns            +0.616 ns
Hold at global route, fast        +0.150 ns            +0.150 ns
Cell and macro area               2,138,456 um2        2,137,007 um2
Edges over adjusted capacity      2 (free tracks)      3 (free tracks)
================================  ===================  ===================

The taps looked better at global route, and the layout was routed and
signed off with them (run 11 of the run table).

3 Sign-off
----------

On the routed layout of run 11 the worst setup path again ran inside
lane 0, and its clock paths now parted at the lane tap. The clock cost the
five worst ``clk_core`` paths 0.129 ns on average (launch arrival less
capture arrival less the common path's credit), against 0.199 ns at commit
fe2e925. But sign-off read +0.442 ns of setup against +0.512 ns, and one
pin over its capacitance limit::

    FAIL  electrical   17 of 19 items passed, 613 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _090016_/X 311.7 fF (at most 300)

The pin is a mux that drives the operand records of both lanes from the
centre. The repair kept 20% of the limit in hand, and sign-off times the slow
corner with 12% more wire capacitance than the repair sees, while routing
lengthened this net by about as much again. The capacitance margin of the
repair was raised to 30%, and both structures were routed again with it at
8 threads. Both runs then failed sign-off's electrical check on one port,
``ahb_hwdata[30]``, whose net the repair had given three logic loads beside
its port buffer. The figures of both runs, from ``signoff run --only
slack,electrical`` and ``make check-clocks`` with the extracted parasitics,
are listed in the following table.

================================  ===================  ===================
Figure                            Builder's tree       Trunk and taps
================================  ===================  ===================
Setup, func, slow (sign-off)      +0.527 ns            +0.435 ns
Hold, func, fast (sign-off)       +0.115 ns            +0.082 ns
``clk_core`` insertion, slow      2.148 to 2.408 ns    2.019 to 2.415 ns
``clk_core`` skew, slow           0.261 ns             0.397 ns
``clk_core`` insertion, fast      0.963 to 1.048 ns    0.864 to 1.034 ns
``clk_core`` skew, fast           0.085 ns             0.170 ns
``clk_fabric`` skew, slow         0.053 ns             0.038 ns
================================  ===================  ===================

With fixed taps the builder could not balance the centre column's ungated
registers, which it reaches in ten levels, against the gated lane registers
behind them, which it reaches in thirteen or fourteen. The skew at the slow
corner was 0.29 and 0.40 ns in the two layouts with taps, beyond the bound of
0.3 ns in the Inverell-RJA Specification, section 8.1, and the setup slack
was lower in both. The builder's own tree was kept, and the specification
now describes it and the reason. The clock power of run 11 was 23.5 mW
against 24.8 mW at commit fe2e925, a gain that was not weighed against the
slack and the skew.

4 Fixes kept
------------

Four changes of the flow were kept for the release layout:

- The SRAM clock pins get 0.15 ns of hold uncertainty in the repair instead
  of the clock's 0.05 ns, so their data, address and enable pins are
  repaired 0.1 ns further than other ends. At commit fe2e925 the worst hold
  path was host write data into ``u_pose1`` at +0.056 ns. With the
  builder's tree and this margin no SRAM pin was among the twenty worst
  hold paths of sign-off. With the taps an address pin of ``u_pose0`` read
  +0.082 ns, the worst of that layout.
- The capacitance margin of the repair is 30%.
- After the hold repair at global route, every input port whose net drives
  logic beside its port buffer gets a buffer for that logic. In the release
  layout this mended ``ahb_hwdata[30]``, ``scan_in[1]`` and ``scan_mode``.
- Every SRAM input that a cell drives gets an antenna diode beside its pin
  before global routing, 1,224 in all. The first layout with the three
  changes above failed sign-off's antenna check on one net, whose router
  check had passed::

      FAIL  antenna      0 of 1 items passed, 204 s
              fail nets: 1 nets break an antenna rule: net18913 on Metal4 at u_lmk0.u_macro/A_ADDR[3] (ratio 214.39, at most 200.00)

  The SRAM inputs are gates at the ends of the longest nets of the block,
  from the arbiter and the host port in the centre, so the diodes went to
  all of them rather than to the one net.

The release layout and its sign-off are recorded in the release record.
