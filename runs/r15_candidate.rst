.. ==========================================================================
.. r15_candidate.rst  Release 1.2 candidate on release 1.1's RTL
.. ==========================================================================

===============================================
R15 Release 1.2 candidate on release 1.1's RTL
===============================================

1. Run
======

Commit ``1327483``'s flow (release 1.1's RTL, regional tree with unit
gates copied per 200 registers) was built to the final layout and ECO
round 1 with ``make final eco`` at the default thread counts, and the
base was checked with ``signoff run signoff/orthite_hdr.toml --only
power,clocks,slack,electrical``::

    SIGNOFF PARTIAL orthite_hdr (not signed off): 4 passed

All four checks passed. The whole sign-off of both revisions, the
revision's GDS and views, the own checks and the ``--record`` and
``--release`` runs were not made; DRC and LVS of this layout are not
known. CI passed on the same commit (``make ci``, placement and its
crossing check included).

2. Figures
==========

==============================================  ==============  ==============
Figure                                          Release 1.1     Candidate
==============================================  ==============  ==============
Setup slack, func, ss, 11.627 ns (sign-off)     +0.637 ns       +0.497 ns
Hold slack, func and shift, ff (sign-off)       +0.129 ns       +0.073 ns
Setup slack, shift, ss (sign-off)               +13.170 ns      +12.882 ns
Setup slack at 11.111 ns, flow, before / after  -0.012 /        -0.195 /
ECO round 1                                     +0.044 ns       +0.100 ns
Instances touched by ECO round 1                7 of 46,627     92 of 48,320
``clk_core`` insertion, ss / tt / ff            5.45 ns (ss)    4.14 / 2.32 /
(sign-off)                                                      1.55 ns
Clock skew (sign-off)                           0.378 ns        0.295 ns
Sink spread, ss / ff (flow clock report)        0.274 / 0.129   0.261 / 0.112
Tree levels, buffers, gates, padding            20, 668, 69,    17, 800, 58,
                                                147             198
Power, workload, base (sign-off, e)             139.97 mW       143.66 mW
Standard-cell power (sign-off)                  42.23 mW        45.92 mW
==============================================  ==============  ==============

The candidate's standard cells by kind (mW, ``make power-tables``): tree
buffers 5.38, buffers behind a gate 5.35, padding 2.41, delay buffers
0.39, clock gates 0.32, clock cells on data nets 2.03, registers behind a
unit gate 11.93, free registers 4.27, SRAM capture registers 0.24, other
registers 0.41, logic 13.19. Against run R12 the tree and gates take
3.0 mW more, the clock cells on data nets (hold buffers among them)
0.9 mW more. The sign-off's own split is 14.09 mW clock, 16.84 mW
sequential and 15.00 mW combinational power.

3. Open
=======

Both targets of release 1.2 are missed (``signoff/pending``): standard-cell
power 45.92 mW against 35.90 mW, and insertion 4.14 ns against 4.0 ns.
The whole sign-off, record and release runs remain to be made.
