Coupling noise ahead of the reset pins
======================================

The router's repair warns at detail placement, behind the clock tree
and at global route that switching neighbours could flip up to eleven nets
ahead of set or reset pins, and names ``reset_tree4_invert_net``, the
inverted fabric reset into the scan-mode reset logic, as moving by 0.99 of
the supply. A glitch on an asynchronous reset clears registers, so this
record measures every net ahead of a reset pin on release 1.1's routed
layout and estimates the glitch that its neighbours can put on it. The
figures are estimates, from sign-off's slow and fast extractions of that
layout and from the hand-off SPEF of the same corners, with the kit's cell
Liberty of each corner.

1 The router's estimate
-----------------------

The router documents neither the warning nor its model. Its help for the
design repair names only slew, capacitance, fanout and wire length, and it
holds no text for the message. Its help for the settings of its sign-off
aim says that the repair cures nets that neighbours can disturb, and that
the cures of reset nets, block inputs and wires over hardened blocks run
without the aim, while those that depend on timing windows or on
unrelated clocks need it. So the estimate on resets takes every neighbour
as free to switch at any time, together with the others.

The estimate is made on the stage's own parasitics, which are estimates from
the placement or the global routes. Those carry no coupling: the router's
report of couplings on the estimate of the global-route stage lists none for
any of its 89,481 nets, so the neighbours and their share are guessed.
There ``reset_tree4_invert_net`` had 3.6 fF of wire and about 8 fF of
receiver pins, driven by an ``sg13g2_inv_4``. A movement of 0.99 of the
supply can hardly come from anything but a ratio that counts the wire as
wholly coupled and leaves out both the receivers' pin capacitance and the
driver that holds the net. That reading is inferred from the figure, not documented. The warning
names only the worst net, its count changes between stages (11, 11 and 8),
and no repair runs on the routed wires, so the router's list could not be
had. All nets ahead of a reset pin were therefore treated as victims.

2 Victims
---------

Walking back from every ``RESET_B`` and ``SET_B`` pin of the final netlist
through buffers, inverters and gates to registers, tie cells and ports finds
1,837 nets: 1,469 tie nets of the registers without a reset, 359 nets driven
by the trees, the scan-mode reset logic and the repair buffers of the
scan-mode reset copies, 6 register outputs of the reset control and the
nets of the ports ``rst_core_n``, ``rst_fabric_n`` and ``scan_mode``. The
walk of the router's database and that of ``scripts/reset_noise.py`` on the
final DEF find the same count.

3 Estimate
----------

Each victim is a node of capacitance C_v held at its rail through a
resistance R. C_v is the net's ground and coupled capacitance from the SPEF
and the receivers' pin capacitance from the Liberty, without the driver's
own output capacitance, which makes it smaller than it is. R is the
driver's holding resistance and the largest resistance from the driver to
any node of the net, as if every coupling sat at the far end. The holding
resistance is the slope of the driver's 20-80% transition table over its two
lightest loads at its fastest input, divided by ln 4, the weaker of the
pull-up and pull-down over all arcs. The kit's tie cells have no tables.
Their output transistor is as wide as that of ``sg13g2_inv_1`` in the kit's
netlists and is driven fully on, so that inverter's tables stand in. A net
driven by a port is held by the constraints' ``sg13g2_buf_4``.

Each aggressor i couples C_c,i and switches from rail to rail as a linear
ramp of duration t_i, its 20-80% slew divided by 0.6. The slew is the
fastest edge at the aggressor's driver in a timing session of that corner,
with the corner's extraction read. Where that session gives no edge (nets
held constant by the func mode), the edge is taken as a step. Nets driven
by tie cells never switch and count as ground. The peak share of the supply
is estimated two ways:

- bound, V/Vdd = sum C_c,i / C_v: every aggressor a step and no holder,
  which is pure charge sharing
- refined, V/Vdd = sum (R C_c,i / t_i)(1 - exp(-t_i / (R C_v))), the peak of
  a single-pole node held by R under a ramp, never above the bound.

Both add the aggressors as if they switched together in the same direction.
The width of the glitch and the receivers' noise immunity are not credited.
A victim fails where its refined peak reaches half the supply, the
switching point of the kit's inverters, gates and the reset input of its
flops, which are all its receivers.

4 Results
---------

The two extractions disagree on the share of coupling. Sign-off's grounds
every coupling under 0.1 fF (its log states the threshold) and writes those
entries as zero, which on a long net is most of its coupling. The hand-off
SPEF keeps them. Their totals agree within 0.5%. On
``reset_tree4_chain_1_net``, for example, sign-off's slow extraction gives
11.0 fF coupled of 197.4 fF (before the receivers' pins) and the hand-off
slow SPEF 122.4 fF of 198.3 fF. Sign-off's coupled figures are therefore a
lower bound.

The victims whose refined peak reached 0.2 of the supply with either
extraction, and the nets of the reset ports' chains, inverters and roots,
are listed in the following table. Unless marked as from the hand-off SPEF,
the figures are from sign-off's slow extraction, and pairs give the slow and
fast corner.
The worst aggressor is the one with the largest coupling, the run beside it
its longest parallel stretch on the next track of the same layer and the
sum of all such stretches.

===========================  ======  ===========  =====  ===========  =========================================  ======  =============  =============  =====  ===========  ==========  ===========  =======
Victim                       Driver  Holder       Total  Coupled      Worst aggressor                            Its Cc  Its slew       Run beside     Bound  Peak         Hand-off    Hand-off     Verdict
                                     kohm         fF     fF                                                      fF      ns             um                                 coupled fF  peak
===========================  ======  ===========  =====  ===========  =========================================  ======  =============  =============  =====  ===========  ==========  ===========  =======
``port_buffer28601``         buf_2   2.16 / 0.90  446.2  227.4 (51%)  net3666                                    51.1    0.648 / 0.217  152.2 / 407.0  0.51   0.39 / 0.42  284.3       0.50 / 0.53  crosses
``reset_tree4_chain_1_net``  buf_16  0.27 / 0.11  223.9  11.0 (5%)    net20882                                   4.5     0.462 / 0.112  35.5 / 35.5    0.05   0.01 / 0.03  122.4       0.17 / 0.27  holds
``tie_tree2_0_0_1289_net``   tiehi   4.45 / 1.77  25.5   0.5 (2%)     u_lane1.g_mult[3].u_mult.partial_q[1][29]  0.2     0.200 / 0.076  1.4 / 1.4      0.02   0.01 / 0.01  9.2         0.26 / 0.24  holds
``reset_tree1_0_3_0_net``    buf_16  0.27 / 0.11  463.0  3.5 (1%)     _053183_                                   0.8     0.616 / 0.207  6.2 / 6.2      0.01   0.00 / 0.00  157.0       0.21 / 0.25  holds
``tie_tree2_0_0_1145_net``   tiehi   4.45 / 1.77  33.1   3.3 (10%)    net21417                                   1.0     0.691 / 0.229  8.2 / 8.2      0.10   0.03 / 0.03  11.5        0.23 / 0.21  holds
``tie_tree2_0_0_77_net``     tiehi   4.45 / 1.77  33.5   2.6 (8%)     net243                                     1.3     0.000 / 0.000  10.1 / 10.1    0.08   0.07 / 0.06  8.4         0.23 / 0.19  holds
``tie_tree2_0_0_178_net``    tiehi   4.45 / 1.77  24.1   0.6 (2%)     net3809                                    0.1     0.140 / 0.048  1.0 / 1.0      0.03   0.02 / 0.01  7.6         0.22 / 0.20  holds
``reset_tree1_0_2_0_net``    buf_16  0.27 / 0.11  336.5  14.9 (4%)    net4951                                    1.6     0.310 / 0.117  18.9 / 18.9    0.04   0.03 / 0.03  99.2        0.19 / 0.21  holds
``tie_tree2_0_0_185_net``    tiehi   4.45 / 1.77  48.0   3.3 (7%)     net42                                      2.8     0.000 / 0.000  21.6 / 21.6    0.07   0.07 / 0.06  13.4        0.20 / 0.17  holds
``reset_tree4_chain_0_net``  buf_16  0.27 / 0.11  167.9  7.8 (5%)     net18769                                   2.3     0.231 / 0.078  18.2 / 18.2    0.05   0.02 / 0.02  81.4        0.14 / 0.20  holds
``port_buffer28600``         buf_2   2.16 / 0.90  16.9   2.7 (16%)    _042548_                                   1.0     0.115 / 0.052  7.7 / 7.7      0.08   0.02 / 0.02  6.4         0.15 / 0.14  holds
``reset_tree3_chain_1_net``  buf_16  0.27 / 0.11  159.2  4.1 (3%)     u_bank_arbiter.bank_addr[4]                2.6     0.538 / 0.180  4.8 / 19.2     0.03   0.01 / 0.01  66.2        0.08 / 0.14  holds
``reset_tree3_chain_0_net``  buf_16  0.27 / 0.11  119.6  2.3 (2%)     net2940                                    1.9     0.681 / 0.230  8.2 / 14.4     0.02   0.00 / 0.01  31.9        0.08 / 0.10  holds
``_000964_``                 mux2_1  4.27 / 1.76  45.8   0.8 (2%)     _055409_                                   0.4     0.094 / 0.042  3.4 / 3.4      0.01   0.01 / 0.01  9.3         0.08 / 0.07  holds
``_000818_``                 inv_1   4.45 / 1.77  41.0   2.8 (7%)     u_reset_control.u_fabric_core.stage[1]     0.8     0.098 / 0.039  8.4 / 8.4      0.07   0.03 / 0.02  5.1         0.05 / 0.04  holds
``reset_tree4_invert_net``   inv_4   1.11 / 0.44  11.9   1.7 (14%)    u_lane1.u_jacobian.u_pack.beat1[70]        1.3     0.569 / 0.192  10.6 / 10.6    0.12   0.00 / 0.00  2.1         0.00 / 0.00  holds
``reset_tree3_invert_net``   inv_4   1.11 / 0.44  6.7    0.0 (0%)     none                                       0       none           none           0.00   0.00 / 0.00  0.0         0.00 / 0.00  holds
``net2563``                  buf_1   4.41 / 1.82  16.5   0.0 (0%)     none                                       0       none           none           0.00   0.00 / 0.00  0.0         0.00 / 0.00  holds
===========================  ======  ===========  =====  ===========  =========================================  ======  =============  =============  =====  ===========  ==========  ===========  =======

``port_buffer28601`` is ``scan_mode`` behind its pin's buffer
``port_buffer29751``, a 2.1 mm wire from the west edge that selects the
bypass multiplexer ahead of the compute reset tree (``_057873_``) and feeds
the gates of the fabric reset copies. It is the only victim that can glitch
past the threshold: 0.50 and 0.53 of the supply with the hand-off SPEF,
0.39 and 0.42 with sign-off's, against a bound of 0.62 to 0.64 and 0.50 to
0.51. Its coupling is spread over many data nets of lane 0's result path,
the largest ``net3666`` with 51 to 54 fF over 407 um beside it. In func mode
the net sits at 0 and both data inputs of the multiplexer sit at the
inactive level, so a glitch reaches the reset tree only through a hazard of
the multiplexer, which was not simulated.

Every other victim holds. The next worst are ``reset_tree4_chain_1_net``
(0.27 of the supply, fast, hand-off SPEF) and the tie net
``tie_tree2_0_0_1289_net`` (0.26). ``reset_tree4_invert_net`` couples 1.7 fF
of 11.9 fF, its bound is 0.12 and its estimate under 0.01, so it cannot
glitch, and the router's 0.99 is not borne out by the routed wires. The chain nets of both reset ports, held
by ``sg13g2_buf_16``, reach bounds of up to 0.55 with the hand-off SPEF but
peaks of at most 0.27.

The check on sign-off's fast extraction and the hand-off fast SPEF ended as
follows::

    1837 victims, 0 above the threshold, worst peak 0.419 of the supply
    1837 victims, 1 above the threshold, worst peak 0.530 of the supply
    FAIL reset_noise: port_buffer28601 peak 0.530 of the supply crosses the threshold 0.50 (coupled 223.2 of 359.3 fF, worst aggressor net3666)

5 Fix
-----

The router has no shielding command, so the fix for ``port_buffer28601`` is
wider spacing. A non-default rule of twice the layers' spacing (0.42 um on
Metal2 to Metal5) keeps every neighbour off the next track, where the kit's
extraction rules put all lateral coupling. They give none at 0.42 um and
beyond. Nearly all of the net's coupling is lateral: 0.13 fF per micron of
its stretches beside ``net3666``, which matches the rules' figure on the next
track. The estimate after the fix assumes that half of the coupling stays,
which leaves margin for the fringe that the rules leave out. A stronger
driver alone does not suffice, because the wire's own 1.79 kohm stays
between the driver and the far end. The figures before and after, for each
change, are listed in the following table (estimates, hand-off SPEF, slow
and fast).

=====================================  ===========  ===========
Change                                 Bound        Peak
=====================================  ===========  ===========
none                                   0.64 / 0.62  0.50 / 0.53
``port_buffer29751`` to buf_8          0.64 / 0.62  0.43 / 0.50
``port_buffer29751`` to buf_16         0.64 / 0.62  0.41 / 0.50
twice the spacing, half the coupling   0.32 / 0.31  0.25 / 0.27
both, with buf_16                      0.32 / 0.31  0.20 / 0.25
=====================================  ===========  ===========

The commands for the ECO round follow. The rule was created and assigned on
release 1.1's database in a router session, but the routing was not run::

    create_ndr -name reset_noise_space -spacing *2 -width *1
    assign_ndr -ndr reset_noise_space -net port_buffer28601
    global_route -start_incremental
    odb::dbWire_destroy [[[ord::get_db_block] findNet port_buffer28601] getWire]
    global_route -end_incremental
    detailed_route

After the round, the layout must be extracted again and ``make
check-reset-noise`` run on the new hand-off SPEF, which must pass.

6 The check
-----------

``scripts/reset_noise.py`` reads a SPEF, the cell Liberty of its corner and
either the routed DEF, from which it walks the victims as in section 2 and
measures the parallel runs, or a list of nets. It prints one row for each
victim with the figures of section 4 and fails where a refined peak reaches
the threshold, or where a named net, a driver cell or a section of its
inputs cannot be found or read. A file of measured slews can replace its own
estimate of each aggressor's edge, which is the transition of its driver's
table at the net's load and the fastest input.

``make/noise.mk`` gives ``check-reset-noise``, on the final DEF and
``NOISE_SPEF`` (by default the hand-off slow SPEF, since sign-off's hides the
small couplings), and ``check-reset-noise-case``, which must fail on
``tests/cases/reset_noise_bad``: a hand-written SPEF in which a reset net
held by an ``sg13g2_buf_1`` couples 30 of its 41 fF to a clock leaf of an
``sg13g2_buf_16``, and a list that names a net absent from it. Neither is in
``CHECKS``. On release 1.1 ``check-reset-noise`` fails, on
``port_buffer28601`` at 0.506 of the supply with the Liberty's edges, and
passes with ``NOISE_SPEF`` set to sign-off's slow extraction (worst 0.397).
The case fails with its two expected lines. A run on the whole layout takes
about 25 s.

7 What was run and what was not
-------------------------------

Router sessions of release 1.1's final database listed the victims, timed
the aggressors' edges at both corners with sign-off's extractions, read the
router's estimate at global route and created the spacing rule. The script
ran on sign-off's extraction and on the hand-off SPEF at both corners, with
the measured edges, and through both make targets.

No circuit simulation of a glitch was run, neither on a victim nor through
the scan-mode multiplexer, and no ECO was routed or extracted. The
estimate leaves out timing windows, the glitch's width, the receivers'
noise immunity and the spread of coupling along a wire, each of which would
lower it. The router's own list of flagged nets could not be had, so which
eleven it meant is not known.

Release 1.2
-----------

The ECO of release 1.2 gave ``port_buffer28601`` a non-default rule of
twice the spacing (``create_ndr`` and ``assign_ndr`` in
``flow/eco_place.tcl``) and routed it again with the other touched nets;
there is no shielding command in the router, and a stronger driver alone
was not enough by the estimate above. ``make check-reset-noise`` on the
ECO's layout, with the slow hand-off SPEF, finds 1,850 victims and none
above the threshold. The net's figures before and after are listed in the
following table (estimates, from the hand-off SPEF of each layout).

===================  =================  =================
Figure               Release 1.1        Release 1.2
===================  =================  =================
Total capacitance    446.2 fF           316.6 fF
Coupled              227.4 fF (51%)     114.9 fF (36%)
Bound                0.51               0.36
Estimated peak       0.50 of supply     0.29 of supply
Longest parallel     152 um             none on a
run                                     neighbouring track
===================  =================  =================

The coupling that remains lies on the layers above and below. The worst
victim of release 1.2 is ``port_buffer28601`` itself, at 0.289 of the
supply; the other nets ahead of reset pins, the new ones of the clear
sequence among them, stay at 0.26 or less (``tie_tree2_0_0_1289_net``). Sign-off's routing check held the
net to the LEF's spacing, not to that of its rule, and no check of
sign-off judges coupling noise.
