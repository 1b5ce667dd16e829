First routed layout and sign-off run
====================================

The first layout at five multipliers per lane was taken from synthesis to
GDS with the flow as committed at that time, and the whole sign-off was run
on it, apart from the DRC deck, which was stopped after 90 minutes because a
later layout superseded this one. Every check that ran and failed is listed
below with its cause and the fix that followed.

The results are listed in the following table.

============  ======  ==================================================  ==========================================
Check         Result  Report                                              Fix
============  ======  ==================================================  ==========================================
bench         fail    ``camera_write``: case camera_write missing         model case with each change applied alone
structure     fail    unread input ``ahb_htrans[0]``                      listed with its reason
crossings     fail    166 crossings with no entry                         entries for the pointers, handshake,
                                                                          resets and held words
parasitics    fail    58 nets without parasitics (``ahb_haddr[0]`` ...)   port diodes named without brackets
power, ir     error   instance ``port_diode_ahb_haddr\[0\]`` not found    same
slack         fail    func setup -0.062 ns, 5 endpoints                   repair aims 0.3 ns above zero
slack         fail    shift recovery -2.93 ns from ``rst_core_n``         resets held inactive in shift
sdc           fail    no port budget for scan, ``rst_fabric_n`` and the   budgets for every port in both modes
                      functional ports in shift
============  ======  ==================================================  ==========================================

The functional setup miss ran from the operand-select registers of a lane's
sequencer through stage 1 of a multiplier (``b_hot_q[11]`` to
``partial_q[0][15]``, 6.77 ns of data path). The flow had read +0.199 ns on
the same path. Sign-off takes the slow corner with 12% more wire capacitance
than the extraction rules give, so the flow's repair now aims 0.3 ns above
zero.

In shift mode the reset pins reach every register through the bypass of the
reset synchronizers, and the 7.5 ns bound on ``rst_core_n`` made that net
miss recovery by 2.9 ns. A tester holds both resets inactive while it
shifts, so the shift constraints now hold them at 1 by case analysis.

The same run passed lock, design, size, placement, grid, antenna, macros,
equiv, gatesim (all but ``camera_write``), electrical, corners, exceptions,
clocks, constrained, routing, rtl and lvs. The own checks on the layout of
the early lane found ten lane registers above 24 loads (worst 31) and short
accumulator and fetch stages. The registers were replicated in the RTL, and
the stage report now takes stage 3 from the product register, whose worst
path ends in the accumulator and the value registers alike.
