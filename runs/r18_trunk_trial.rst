.. ==========================================================================
.. r18_trunk_trial.rst  Trial: the tree's trunk without its fanout-1 buffer
.. ==========================================================================

=========================================================
R18 Trial: the tree's trunk without its fanout-1 buffer
=========================================================

1. Finding
==========

The tree picture of release 1.2 (``runs/tree.png``) and the tree report
(``make tree-report``) show that the first three levels of ``clk_core``
are one chain of ``buf_16`` cells, each driving one load:

=====  =========================  ==============  =======  ============
Level  Cell                       Place um        Wire um  Arrival, ss
=====  =========================  ==============  =======  ============
1      ``clkbuf_0_clk_core``      94.3, 232.6     838.8    0.184 ns
2      ``clkbuf_1_0_0_clk_core``  733.7, 23.1     884.6    0.559 ns
3      ``clkbuf_2_0_0_clk_core``  920.5, 730.3    981.0    0.923 ns
=====  =========================  ==============  =======  ============

The level-2 buffer stands at the die's south edge, 210 um south of the
root and 707 um south of the level-3 buffer that it drives, so the trunk
runs south before it turns north between the first two macros of the
south row, and takes a stage of some 0.37 ns for it. The root and the
level-3 buffer are 1,324 um apart (Manhattan).

2. Trial
========

After the tree is built, the fanout-1 buffers of the trunk between the
root and the first buffer that branches are taken out where that buffer
lies within 1,500 um of the root, and the root drives it straight; here
that removes ``clkbuf_1_0_0_clk_core``. The trial starts from release
1.2's placement (run R16) and was built to the final layout and ECO
round 1. Sign-off then read the base with ``--only
power,clocks,slack,electrical``: the clock and the timing passed, and
``electrical`` failed on two pins of one net of the scan enable at
0.518 ns of slew against the 0.5 ns limit, which the flow's extraction
had read inside it. The net is a
``buf_6`` driving one scan-enable pin 450 um away; the flow's slow
extraction read it at 0.475 ns, and the design repair on the routed
wires runs under the functional case analysis, where the scan enable is
a constant and its nets are not judged.

The builds that followed each changed one thing more:

=====  ================================================================
Build  Change
=====  ================================================================
T1     trunk step alone
T2     T1, and design repair on the routed wires keeps 10% of slew in
       hand; the net stayed, since it is a constant there
T3     T1, the scan enable and test mode freed for that repair, as they
       are at global route, and 15% of slew kept in hand (sign-off read
       9% more than the flow on this net); freed alone, with no margin,
       it stayed too
T4     T3, and the ECO's setup repair limited to the cells of the
       failing paths: with T3's base, the ECO as released sized the
       whole design for slack and area and touched 2,769 instances
       (5.73%), over the 5% limit
=====  ================================================================

The figures of T1 and T4 against release 1.2 are given below. Sign-off
figures come from ``--only power,clocks,slack,electrical`` on the base
and ``--only slack,electrical,clocks`` on the revision; flow figures
from the final layout's clock report and ECO round 1.

==============================================  ==============  ==============  ==============
Figure                                          Release 1.2     T1              T4
                                                (R16)
==============================================  ==============  ==============  ==============
``clk_core`` insertion, ss / tt / ff            4.139 / 2.324   3.923 / 2.208   3.923 / 2.208
(sign-off)                                      / 1.548 ns      / 1.462 ns      / 1.462 ns
Clock skew, port skew (sign-off)                0.295, 0.137    0.268, 0.119    0.268, 0.119
Sink spread, ss / ff (flow)                     0.261 / 0.112   0.260 / 0.104   0.260 / 0.104
Tree levels, cells                              17, 858         15, 843         15, 843
Setup slack, base, 11.627 ns (sign-off)         +0.497 ns       +0.528 ns       +0.528 ns
Hold slack, ff (sign-off)                       +0.073 ns       +0.081 ns       +0.081 ns
Power, base (sign-off, e)                       143.66 mW       143.33 mW       143.33 mW
Standard-cell power, base                       45.92 mW        45.59 mW        45.59 mW
``electrical``, base and revision               PASS            FAIL, 2 pins    PASS
Base at 11.111 ns (flow)                        -0.195 ns       -0.125 ns       -0.125 ns
ECO round 1: touched, flow slack                92, +0.100 ns   947 (1.96%),    67 (0.14%),
                                                                +0.049 ns       +0.016 ns
Setup slack, revision, 11.111 ns (sign-off)     +0.223 ns       +0.205 ns       +0.119 ns
==============================================  ==============  ==============  ==============

T4 meets the insertion target at the sign-off's figure (3.92 ns against
4.0 ns) with the spread, slack and hold of release 1.2 or better, and
0.33 mW less power.

3. Status
=========

The trial is not signed off: neither the whole sign-off nor the
``--record`` and ``--release`` runs were made on it, and its DRC, LVS,
equivalence, ``frozen`` check and own checks are not known. T4's changes
follow release 1.2 in the flow (``flow/cts.tcl``,
``flow/detailed_route.tcl``, ``flow/eco.tcl``, ``flow/settings.tcl``) as
the candidate of the next release. The flow as committed, with the
layout tool's own options moved behind procedures in ``tools/``, was
built once more from synthesis's netlist: its final DEF and its ECO
round's DEF have the same SHA-256 as T4's.
