AHB input buffers of release 1.1
================================

The timing views of release 1.1 ask up to 1.3 ns more input setup on the AHB
data inputs than those of release 1.0, the most on ``ahb_hwdata[16]``
(integration notes, section 1.1). This record traces the cause in the frozen
flow, lists the inputs whose buffers are of the two smallest sizes and gives
the resizes that release 1.2 can make without moving any other cell. Unless
a figure names another source, it is from release 1.1's routed layout,
timed by the router's timer at the slow corner with sign-off's slow
extraction and the func constraints, with their 5% late derate. Hold figures
are from sign-off's fast extraction at the fast corner. Release 1.0's
figures are from its own routed layout and sign-off's slow extraction of it.

1 Cause
-------

The detail-placement stage puts a buffer on every switching input with
``buffer_ports -inputs``, which names no cell, so the router takes its
default, the smallest usable buffer. The stage's log records 61 input
buffers inserted, all ``sg13g2_buf_1``. The flow's ``port_buffer`` setting
(``sg13g2_buf_2``) reaches only the buffers that ``flow_rebuffer_ports``
adds at global route where a port breaks the rule of one buffer beside its
pin (``ahb_hwdata[28]``, ``ahb_hwdata[31]``, ``rst_core_n``, ``scan_mode``
and ``scan_in[1]`` in run 22), and the port guard accepts a buffer of any
size.

The repairs of the same stage then decide each input's buffering by slack
alone. The AHB inputs keep about 6.5 ns of setup slack against their 10 ns
budget, so no setup repair needs them fast. The design repair finds no slew,
capacitance or fanout fault on them: the pin buffer of ``ahb_hwdata[16]``
drives 146 fF at a slew of 0.92 ns, against 2.0 ns allowed and 210 fF (the
cell's 300 fF less the 30% margin). The setup repair buffered the wire from
that pin buffer with ``rebuffer22843``, another ``sg13g2_buf_1``, and its
sizing of all cells for slack and area left both at the smallest size. No
cell on these paths is held by dont_touch, and every input buffer and first
repair buffer kept the master that it had after detail placement through
the clock-tree, global-route and detail-route stages to the final database.

Release 1.0 made the same ``sg13g2_buf_1`` input buffers, 60 of them, and
its repair sized them by the same rule. There the pin buffer of
``ahb_hwdata[16]`` came out as an ``sg13g2_buf_4`` that drove all 336 fF of
the net alone, in 1.05 ns from the pin to the register. In release 1.1 the
two ``sg13g2_buf_1`` cells take 1.79 ns of the 2.37 ns. Which bits come out
slow is therefore an accident of the placement: bits 16, 18, 20, 12 and 3
became 0.69 to 1.32 ns slower, bits 5 and 17 0.80 and 0.44 ns faster, and
most others moved by less than 0.2 ns.

The path of ``ahb_hwdata[16]`` in release 1.1 reads as follows, with the
load and slew at each cell's output and its delay, the wire into it
included::

    input20863/X     sg13g2_buf_1    145.6 fF  0.919 ns  0.727 ns
    rebuffer22843/X  sg13g2_buf_1    159.4 fF  1.007 ns  1.064 ns
    _076434_/Y       sg13g2_a22oi_1    3.8 fF  0.227 ns  0.366 ns
    _095775_/Y       sg13g2_o21ai_1    3.5 fF  0.122 ns  0.209 ns
    u_ahb_slave.req_wdata[16]$_DFFE_PP_/D     2.366 ns from the pin, slack +6.558 ns

2 Inputs with the smallest buffers
----------------------------------

Every input port whose pin buffer or first repair buffer is an
``sg13g2_buf_1`` or ``sg13g2_buf_2`` is listed in the following table, with
the delay from the pin to the register of its worst setup path. Of the AHB
inputs only ``ahb_hwdata`` bits 5, 6, 8, 9, 14, 17, 19, 26 and 27, whose pin
buffers the repair sized to ``sg13g2_buf_4`` or ``sg13g2_buf_8`` and gave no
repair buffer, are missing, and ``ahb_htrans[0]``, which drives nothing.
The address and control inputs reach their registers through logic, so
their pin buffers are a smaller part of their delay.

==================  ======================  ====================  ============  ===========
Input               Pin buffer              First repair buffer   Release 1.1   Release 1.0
==================  ======================  ====================  ============  ===========
``ahb_hwdata[0]``   input20856 buf_1        rebuffer2549 buf_2    1.954 ns      1.988 ns
``ahb_hwdata[1]``   input20867 buf_1        rebuffer2552 buf_2    1.810 ns      1.781 ns
``ahb_hwdata[2]``   input20877 buf_1        rebuffer2553 buf_2    1.837 ns      1.878 ns
``ahb_hwdata[3]``   input20879 buf_1        rebuffer22852 buf_2   1.811 ns      1.119 ns
``ahb_hwdata[4]``   input20880 buf_1        rebuffer22853 buf_2   1.959 ns      1.855 ns
``ahb_hwdata[7]``   input20883 buf_1        rebuffer18765 buf_2   1.951 ns      1.974 ns
``ahb_hwdata[10]``  input20857 buf_1        rebuffer2550 buf_1    2.435 ns      2.501 ns
``ahb_hwdata[11]``  input20858 buf_1        rebuffer22840 buf_2   1.905 ns      2.145 ns
``ahb_hwdata[12]``  input20859 buf_1        rebuffer22841 buf_2   2.003 ns      1.133 ns
``ahb_hwdata[13]``  input20860 buf_1        rebuffer2551 buf_2    1.870 ns      2.038 ns
``ahb_hwdata[15]``  input20862 buf_1        rebuffer22842 buf_2   1.938 ns      1.899 ns
``ahb_hwdata[16]``  input20863 buf_1        rebuffer22843 buf_1   2.366 ns      1.048 ns
``ahb_hwdata[18]``  input20865 buf_1        rebuffer22844 buf_2   1.889 ns      0.852 ns
``ahb_hwdata[20]``  input20868 buf_1        rebuffer22845 buf_2   1.773 ns      0.795 ns
``ahb_hwdata[21]``  input20869 buf_1        rebuffer22846 buf_2   1.760 ns      1.744 ns
``ahb_hwdata[22]``  input20870 buf_1        rebuffer22847 buf_2   1.916 ns      1.859 ns
``ahb_hwdata[23]``  input20871 buf_1        rebuffer22848 buf_2   1.882 ns      1.834 ns
``ahb_hwdata[24]``  input20872 buf_1        rebuffer22849 buf_2   1.997 ns      1.951 ns
``ahb_hwdata[25]``  input20873 buf_1        rebuffer22850 buf_2   1.900 ns      1.926 ns
``ahb_hwdata[28]``  port_buffer29748 buf_2  rebuffer18762 buf_2   1.669 ns      1.695 ns
``ahb_hwdata[29]``  input20876 buf_1        rebuffer18763 buf_2   2.181 ns      2.008 ns
``ahb_hwdata[30]``  input20878 buf_1        rebuffer22851 buf_2   1.811 ns      1.988 ns
``ahb_hwdata[31]``  port_buffer29749 buf_2  rebuffer18764 buf_2   1.773 ns      1.771 ns
``ahb_haddr[0]``    input20836 buf_2        none                  5.336 ns      5.268 ns
``ahb_haddr[1]``    input20841 buf_2        none                  5.325 ns      5.286 ns
``ahb_haddr[2]``    input20842 buf_2        _057726_ inv_1        4.276 ns      4.638 ns
``ahb_haddr[3]``    input20843 buf_1        none                  4.213 ns      4.509 ns
``ahb_haddr[4]``    input20844 buf_2        none                  4.859 ns      5.099 ns
``ahb_haddr[5]``    input20845 buf_2        none                  4.857 ns      5.075 ns
``ahb_haddr[6]``    input20846 buf_1        none                  4.469 ns      4.816 ns
``ahb_haddr[7]``    input20847 buf_1        none                  4.701 ns      5.003 ns
``ahb_haddr[8]``    input20848 buf_1        none                  4.293 ns      4.780 ns
``ahb_haddr[9]``    input20849 buf_1        none                  4.628 ns      5.014 ns
``ahb_haddr[10]``   input20837 buf_2        none                  4.348 ns      4.909 ns
``ahb_haddr[11]``   input20838 buf_1        none                  4.564 ns      5.039 ns
``ahb_haddr[12]``   input20839 buf_1        none                  4.850 ns      4.987 ns
``ahb_haddr[13]``   input20840 buf_1        none                  4.821 ns      5.197 ns
``ahb_hready``      input20850 buf_1        none                  4.903 ns      4.892 ns
``ahb_hsel``        input20851 buf_1        none                  4.920 ns      4.903 ns
``ahb_hsize[0]``    input20852 buf_1        none                  5.097 ns      5.048 ns
``ahb_hwrite``      input20886 buf_2        none                  4.600 ns      4.799 ns
``ahb_hsize[1]``    input20853 buf_1        none                  4.815 ns      4.782 ns
``ahb_htrans[1]``   input20855 buf_1        none                  4.894 ns      4.884 ns
``ahb_hsize[2]``    input20854 buf_1        none                  5.049 ns      5.002 ns
``rst_core_n``      port_buffer29750 buf_2  none                  bounded       bounded
``rst_fabric_n``    rebuffer2563 buf_1      none                  1.353 ns      5.098 ns
``scan_in[0]``      input20889 buf_1        rebuffer22856 inv_1   2.552 ns      2.341 ns
``scan_in[1]``      port_buffer32048 buf_2  none                  1.029 ns      0.737 ns
``scan_in[2]``      input20891 buf_1        rebuffer22858 buf_1   1.460 ns      0.921 ns
``scan_in[3]``      input20892 buf_1        rebuffer22859 buf_2   1.209 ns      1.506 ns
``scan_in[4]``      input20893 buf_2        load_slew21274 buf_1  1.773 ns      1.915 ns
``scan_in[5]``      input20894 buf_2        load_slew21275 buf_2  1.382 ns      1.415 ns
``scan_in[6]``      input20895 buf_1        rebuffer22860 inv_2   2.615 ns      2.251 ns
``scan_in[7]``      input20896 buf_2        rebuffer22862 inv_2   2.447 ns      2.693 ns
==================  ======================  ====================  ============  ===========

The pin buffer of ``rst_fabric_n``, ``rebuffer2563``, is a repair buffer of
the timed placement that the detail-placement repair sized down from
``sg13g2_buf_8``. The scan inputs ``scan_in[0]``, ``[6]`` and ``[7]`` reach
their registers through repair inverters, and ``scan_in[1]`` through a hold
delay cell, so their paths are left alone.

3 Room for a resize
-------------------

Each cell of the table was found in its row of the final DEF, with its
nearest neighbours on either side that are not fill cells. Fill cells can be
removed and placed again by the ECO, so their sites count as free. The
cells take 4 sites (``sg13g2_buf_1``), 5 (``buf_2``), 8 (``buf_4``) and 13
(``buf_8``) of 0.48 um. The gain of each master was timed with that one
cell replaced and the rest of the layout and its parasitics unchanged, as
the change of the input's worst setup slack. A mark * means that the
master does not fit where the cell stands, and same marks the cell's own
master. The last two columns give the input's worst hold slack at the fast
corner before and with the largest master that fits.

============  ======  ================  ======  ========  ====  ========  ========  ========  ======  =====
Input         Buffer  Cell              Master  Free L R  Span  buf_2 ns  buf_4 ns  buf_8 ns  Hold    Hold
                                                                                              before  after
============  ======  ================  ======  ========  ====  ========  ========  ========  ======  =====
hwdata[0]     pin     input20856        buf_1   0 0       4     +0.282*   +0.410*   +0.525*   0.241   none
hwdata[0]     repair  rebuffer2549      buf_2   0 0       5     same      +0.275*   +0.496*   0.241   none
hwdata[1]     pin     input20867        buf_1   6 0       10    +0.196    +0.278    +0.367*   0.197   0.133
hwdata[1]     repair  rebuffer2552      buf_2   0 3       8     same      +0.328    +0.563*   0.197   0.199
hwdata[2]     pin     input20877        buf_1   1 0       5     +0.236    +0.338*   +0.440*   0.212   0.165
hwdata[2]     repair  rebuffer2553      buf_2   0 13      18    same      +0.287    +0.507    0.212   0.223
hwdata[3]     pin     input20879        buf_1   0 6       10    +0.103    +0.137    +0.194*   0.396   0.361
hwdata[3]     repair  rebuffer22852     buf_2   15 31     51    same      +0.402    +0.632    0.396   0.306
hwdata[4]     pin     input20880        buf_1   0 0       4     +0.168*   +0.237*   +0.318*   0.402   none
hwdata[4]     repair  rebuffer22853     buf_2   1 0       6     same      +0.401*   +0.657*   0.402   none
hwdata[7]     pin     input20883        buf_1   0 0       4     +0.273*   +0.393*   +0.507*   0.231   none
hwdata[7]     repair  rebuffer18765     buf_2   0 0       5     same      +0.300*   +0.536*   0.231   none
hwdata[10]    pin     input20857        buf_1   0 0       4     +0.364*   +0.534*   +0.670*   0.286   none
hwdata[10]    repair  rebuffer2550      buf_1   28 0      32    +0.459    +0.645    +0.841    0.286   0.297
hwdata[11]    pin     input20858        buf_1   2 9       15    +0.144    +0.200    +0.272    0.438   0.379
hwdata[11]    repair  rebuffer22840     buf_2   24 0      29    same      +0.386    +0.619    0.438   0.348
hwdata[12]    pin     input20859        buf_1   0 0       4     +0.183*   +0.259*   +0.344*   0.438   none
hwdata[12]    repair  rebuffer22841     buf_2   0 2       7     same      +0.409*   +0.673*   0.438   none
hwdata[13]    pin     input20860        buf_1   0 0       4     +0.266*   +0.382*   +0.493*   0.237   none
hwdata[13]    repair  rebuffer2551      buf_2   17 10     32    same      +0.262    +0.474    0.237   0.248
hwdata[15]    pin     input20862        buf_1   0 0       4     +0.154*   +0.217*   +0.292*   0.425   none
hwdata[15]    repair  rebuffer22842     buf_2   8 0       13    same      +0.399    +0.645    0.425   0.331
hwdata[16]    pin     input20863        buf_1   0 0       4     +0.392*   +0.577*   +0.722*   0.317   none
hwdata[16]    repair  rebuffer22843     buf_1   0 5       9     +0.407    +0.562    +0.753*   0.317   0.319
hwdata[18]    pin     input20865        buf_1   0 0       4     +0.199*   +0.282*   +0.373*   0.450   none
hwdata[18]    repair  rebuffer22844     buf_2   10 3      18    same      +0.338    +0.574    0.450   0.357
hwdata[20]    pin     input20868        buf_1   0 0       4     +0.111*   +0.148*   +0.208*   0.450   none
hwdata[20]    repair  rebuffer22845     buf_2   2 12      19    same      +0.380    +0.602    0.450   0.360
hwdata[21]    pin     input20869        buf_1   0 0       4     +0.144*   +0.199*   +0.271*   0.441   none
hwdata[21]    repair  rebuffer22846     buf_2   11 0      16    same      +0.347    +0.563    0.441   0.356
hwdata[22]    pin     input20870        buf_1   0 0       4     +0.188*   +0.266*   +0.352*   0.475   none
hwdata[22]    repair  rebuffer22847     buf_2   0 0       5     same      +0.344*   +0.566*   0.475   none
hwdata[23]    pin     input20871        buf_1   0 0       4     +0.192*   +0.272*   +0.360*   0.460   none
hwdata[23]    repair  rebuffer22848     buf_2   3 10      18    same      +0.357    +0.598    0.460   0.360
hwdata[24]    pin     input20872        buf_1   0 0       4     +0.175*   +0.247*   +0.330*   0.486   none
hwdata[24]    repair  rebuffer22849     buf_2   2 0       7     same      +0.402*   +0.652*   0.486   none
hwdata[25]    pin     input20873        buf_1   0 0       4     +0.182*   +0.257*   +0.342*   0.464   none
hwdata[25]    repair  rebuffer22850     buf_2   0 0       5     same      +0.372*   +0.616*   0.464   none
hwdata[28]    pin     port_buffer29748  buf_2   0 0       5     same      +0.093*   +0.190*   0.407   none
hwdata[28]    repair  rebuffer18762     buf_2   3 13      21    same      +0.341    +0.581    0.407   0.302
hwdata[29]    pin     input20876        buf_1   0 1       5     +0.387    +0.568*   +0.712*   0.540   0.453
hwdata[29]    repair  rebuffer18763     buf_2   0 0       5     same      +0.262*   +0.505*   0.540   none
hwdata[30]    pin     input20878        buf_1   0 0       4     +0.163*   +0.229*   +0.308*   0.457   none
hwdata[30]    repair  rebuffer22851     buf_2   13 32     50    same      +0.359    +0.601    0.457   0.354
hwdata[31]    pin     port_buffer29749  buf_2   0 0       5     same      +0.145*   +0.271*   0.450   none
hwdata[31]    repair  rebuffer18764     buf_2   4 0       9     same      +0.353    +0.610*   0.450   0.369
haddr[0]      pin     input20836        buf_2   0 0       5     same      +0.104*   +0.157*   0.347   none
haddr[1]      pin     input20841        buf_2   0 0       5     same      +0.094*   +0.142*   0.345   none
haddr[2]      pin     input20842        buf_2   0 10      15    same      +0.231    +0.400    0.247   0.170
haddr[3]      pin     input20843        buf_1   0 0       4     +0.343*   +0.529*   +0.619*   0.358   none
haddr[4]      pin     input20844        buf_2   0 0       5     same      +0.212*   +0.316*   0.258   none
haddr[5]      pin     input20845        buf_2   0 0       5     same      +0.216*   +0.319*   0.258   none
haddr[6]      pin     input20846        buf_1   0 0       4     +0.377*   +0.581*   +0.680*   0.364   none
haddr[7]      pin     input20847        buf_1   1 0       5     +0.379    +0.587*   +0.689*   0.358   0.254
haddr[8]      pin     input20848        buf_1   0 0       4     +0.303*   +0.470*   +0.554*   0.313   none
haddr[9]      pin     input20849        buf_1   0 0       4     +0.353*   +0.547*   +0.643*   0.331   none
haddr[10]     pin     input20837        buf_2   0 0       5     same      +0.234*   +0.350*   0.265   none
haddr[11]     pin     input20838        buf_1   0 0       4     +0.355*   +0.551*   +0.647*   0.333   none
haddr[12]     pin     input20839        buf_1   0 0       4     +0.390*   +0.564*   +0.702*   0.336   none
haddr[13]     pin     input20840        buf_1   0 1       5     +0.360    +0.525*   +0.659*   0.307   0.223
hready        pin     input20850        buf_1   0 0       4     -0.004*   -0.031*   -0.008*   0.309   none
hsel          pin     input20851        buf_1   0 0       4     +0.001*   -0.023*   +0.001*   0.314   none
hsize[0]      pin     input20852        buf_1   0 0       4     -0.002*   +0.000*   -0.006*   0.350   none
hwrite        pin     input20886        buf_2   5 0       10    same      +0.178    +0.317*   0.234   0.188
hsize[1]      pin     input20853        buf_1   0 0       4     +0.002*   -0.022*   +0.003*   0.326   none
htrans[1]     pin     input20855        buf_1   0 0       4     -0.002*   -0.028*   -0.005*   0.307   none
hsize[2]      pin     input20854        buf_1   0 0       4     -0.006*   -0.005*   -0.012*   0.345   none
rst_core_n    pin     port_buffer29750  buf_2   0 4       9     same      +0.000    +0.039*   none    none
rst_fabric_n  pin     rebuffer2563      buf_1   0 29      33    +0.051    +0.051    +0.090    0.505   0.473
============  ======  ================  ======  ========  ====  ========  ========  ========  ======  =====

Most pin buffers of the AHB inputs stand in the cluster at the north edge
between the port diodes and the other pin buffers, with no free site, so an
in-place resize cannot reach them. Their repair buffers stand 170 to 225 um
further south and often have room for an ``sg13g2_buf_8``. The scan inputs
are left out of the table, since their paths matter only in shift mode and
hold delay cells stand on several of them.

4 Recommended resizes
---------------------

Six cells are recommended, on the inputs whose delay rose most against
release 1.0 and on ``ahb_hwdata[10]``, the slowest. ``ahb_hwdata[12]``, which
rose by 0.87 ns, has no room for a larger cell on either buffer. Each cell is
given the largest master that fits. The cell's own delay from the Liberty
tables at its input slew and its extracted load, without the derate, falls
as listed in the following table. The path gains more, because the sharper
edge also speeds up the next gate.

=================  =====  =====  ========  ============  ===========
Cell               From   To     Load      Delay before  Delay after
=================  =====  =====  ========  ============  ===========
``rebuffer22843``  buf_1  buf_4  159.4 fF  0.992 ns      0.615 ns
``rebuffer22844``  buf_2  buf_8  264.6 fF  0.826 ns      0.400 ns
``rebuffer22845``  buf_2  buf_8  300.4 fF  0.847 ns      0.361 ns
``input20879``     buf_1  buf_4  33.6 fF   0.232 ns      0.162 ns
``rebuffer22852``  buf_2  buf_8  313.9 fF  0.871 ns      0.362 ns
``rebuffer2550``   buf_1  buf_8  177.5 fF  1.061 ns      0.446 ns
=================  =====  =====  ========  ============  ===========

All six applied together to release 1.1's database in a router session,
and timed with sign-off's extractions, give the following figures (the
parasitics unchanged, so these are estimates until the ECO is extracted
again). The legaliser's check found the placement legal, no slew,
capacitance or fanout limit failed, and neither the worst setup slack of
``clk_fabric`` at the slow corner (+3.587 ns) nor its worst hold slack at the
fast corner (+0.130 ns) changed. The view's setup figure of
``ahb_hwdata[16]`` is expected to fall from 1.655 ns to about 1.09 ns at the
slow corner, against 0.363 ns in release 1.0.

==================  ======================  =================  ===================  ===================
Input               Resized                 Input to register  Setup slack, slow    Hold slack, fast
==================  ======================  =================  ===================  ===================
``ahb_hwdata[16]``  rebuffer22843 to buf_4  2.366 to 1.805 ns  +6.558 to +7.119 ns  +0.317 to +0.319 ns
``ahb_hwdata[18]``  rebuffer22844 to buf_8  1.889 to 1.315 ns  +7.020 to +7.594 ns  +0.450 to +0.357 ns
``ahb_hwdata[20]``  rebuffer22845 to buf_8  1.773 to 1.171 ns  +7.147 to +7.749 ns  +0.450 to +0.361 ns
``ahb_hwdata[3]``   input20879 to buf_4,    1.811 to 1.015 ns  +7.097 to +7.893 ns  +0.396 to +0.261 ns
                    rebuffer22852 to buf_8
``ahb_hwdata[10]``  rebuffer2550 to buf_8   2.435 to 1.594 ns  +6.474 to +7.315 ns  +0.286 to +0.297 ns
==================  ======================  =================  ===================  ===================

The commands for the ECO round follow. The procedure keeps each cell's lower
left corner, or moves it left within its row where the right side is taken,
removes only the fill cells that the new cell covers and stops where the new
master would touch another cell. Run on release 1.1's database it placed
``rebuffer22844`` 2.40 um and ``rebuffer2550`` 4.32 um further left and the
other four where they stood. The resized cells' pins move, so the wires of
the eleven nets on them are destroyed and routed again, and fill is placed
again at the end of the round::

    proc eco_resize_in_place {name new_master} {
      set block  [ord::get_db_block]
      set inst   [$block findInst $name]
      set master [[ord::get_db] findMaster $new_master]
      if {$inst eq "NULL" || $master eq "NULL"} { error "eco_resize_in_place: no $name or $new_master" }
      set box [$inst getBBox]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      set row_lo -1
      foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r yMin] == $y0 && [$r xMin] <= $x0 && $x1 <= [$r xMax]} {
          set row_lo [$r xMin]; set row_hi [$r xMax]; set site [[$row getSite] getWidth]
        }
      }
      if {$row_lo < 0} { error "eco_resize_in_place: $name stands in no row" }
      set left $row_lo; set right $row_hi; set fills {}
      foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$o yMax] <= $y0 || [$o yMin] >= $y1} continue
        if {[string match sg13g2_fill_* [[$other getMaster] getName]]} { lappend fills $other; continue }
        if {[$o xMax] <= $x0} { set left [expr {max($left, [$o xMax])}] }
        if {[$o xMin] >= $x1} { set right [expr {min($right, [$o xMin])}] }
      }
      set width [$master getWidth]
      set x [expr {min($x0, $right - $width)}]
      set x [expr {$row_lo + (($x - $row_lo) / $site) * $site}]
      if {$x < $left} {
        error "eco_resize_in_place: $new_master needs [expr {$width / $site}] sites, $name has [expr {($right - $left) / $site}]"
      }
      foreach fill $fills {
        set o [$fill getBBox]
        if {[$o xMax] > $x && [$o xMin] < $x + $width} { odb::dbInst_destroy $fill }
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { lappend nets [[$iterm getNet] getName] }
      }
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $new_master
      $inst setLocation $x $y0
      return $nets
    }

    global_route -start_incremental
    set rerouted {}
    foreach {cell master} {
      rebuffer22843 sg13g2_buf_4
      rebuffer22844 sg13g2_buf_8
      rebuffer22845 sg13g2_buf_8
      input20879    sg13g2_buf_4
      rebuffer22852 sg13g2_buf_8
      rebuffer2550  sg13g2_buf_8
    } {
      lappend rerouted {*}[eco_resize_in_place $cell $master]
    }
    check_placement -verbose
    foreach name [lsort -unique $rerouted] {
      odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    global_route -end_incremental
    detailed_route
    filler_placement $fill_cells

The nets are ``ahb_hwdata[3]``, ``net20857``, ``net20863``, ``net20865``,
``net20868``, ``net20879``, ``net22843``, ``net22844``, ``net22845``,
``net22852`` and ``net2550``. The sizes keep their masters only if the ECO
round runs no timing repair after them, or holds them by dont_touch, since
a repair that sizes for area would take them back.

A later flow can avoid the cause by naming the cell in ``buffer_ports
-inputs -buffer_cell $port_buffer`` and by giving the input paths a target
of their own. Neither is part of release 1.2.

5 What was run and what was not
-------------------------------

Router sessions of release 1.1's final database with the slow and fast cell
Liberty and sign-off's slow and fast extractions timed every input, each
candidate master on its own and the six resizes together; the last also ran
the legaliser's check. The cells' masters were read from the databases of
every stage from scan stitching to the final one, and release 1.0's paths
from its own final database and extraction. The free sites come from the
final DEF with the kit's cell widths.

No ECO was routed or extracted, so the figures after the resizes keep the
wires and parasitics of release 1.1, and the new pin positions will change
them slightly. The views were not written again, and no sign-off ran on a
resized layout. The scan inputs' shift paths were not judged.

5 Release 1.2
-------------

The ECO of release 1.2 changed the cones of the FIFO's data registers, the
handshake words and the slave's address phase, so the repair buffers behind
the AHB pin buffers, which fed only those cones, were swept with them; the
six cells of section 4 but ``input20879`` went that way. The new cones hang
on the pin buffers. The ECO's placement stage therefore grew each AHB pin
buffer that is a ``sg13g2_buf_1`` or ``sg13g2_buf_2`` to the largest of
``sg13g2_buf_4`` and ``sg13g2_buf_2`` that fits where it stands, over fill
only and with its corner kept, and gave each one that stays small a
``sg13g2_buf_4`` beside it that drives the new loads. Three grew
(``input20840`` of ``ahb_haddr[13]`` to buf_2, ``input20858`` of
``ahb_hwdata[11]`` to buf_4, ``input20876`` of ``ahb_hwdata[29]`` to buf_2);
the rest, ``input20863`` of ``ahb_hwdata[16]`` among them, are boxed in by
their neighbours, and 43 got a buffer beside them. The views' slow-corner
setup of the inputs named in section 4, release 1.1 against 1.2, is listed
in the following table.

==================  ============  ============
Input               Release 1.1   Release 1.2
==================  ============  ============
``ahb_hwdata[16]``  1.655 ns      1.564 ns
``ahb_hwdata[18]``  1.200 ns      2.188 ns
``ahb_hwdata[3]``   1.126 ns      2.230 ns
``ahb_hwdata[10]``  1.734 ns      2.018 ns
``ahb_hwdata[0]``   1.288 ns      2.454 ns
``ahb_hsize[1]``    4.156 ns      7.245 ns
``ahb_haddr[1]``    4.675 ns      7.529 ns
``ahb_hready``      4.254 ns      7.373 ns
==================  ============  ============

The data inputs now ask about 1 ns more than in release 1.1, and the address
and control inputs about 3 ns more, since their new cones (the slave's
decode, the FIFO's space decision and its free count) come from synthesis
sized for its own wire estimate, and the confined repair of the ECO fixes
only what misses its margin of 0.3 ns. Every input still meets its 10 ns
budget at every corner (sign-off, run 34); the worst ``clk_fabric`` setup
slack is the address phase into the free count.
