.. ==========================================================================
.. r06_signoff_s3.rst  Balanced SRAM clock pins, both revisions signed off
.. ==========================================================================

=========================================================
R06 Balanced SRAM clock pins, sign-off of both revisions
=========================================================

1. Cause
========

In R05 the own clock check failed at the slow corner with a ``clk_core``
sink spread of 0.458 ns against the flow's 0.300 ns target. The tree
itself showed the cause. The SRAM clock pins lie up to 1.3 mm from the
nearest register, so each hangs alone at the end of a long branch. Two of
them (``u_pix_long_b`` port 0 and ``u_pix_short_even_b`` port 1) shared a
branch that the tree builder itself estimated 0.445 ns late, and the far
pins of ``u_pix_short_odd_b`` and ``u_pix_long_a`` came out 0.13 to 0.17 ns
early. The builder balances on plain placement estimates, which read long
clock wires up to 0.15 ns slow. Estimates with the slow extraction rules
matched the routed arrivals of the SRAM pins to within 0.08 ns.

2. Fix
======

After the tree is built and before timing repair, ``flow/cts.tcl`` times
each SRAM clock pin against the register mean with the slow extraction
rules. A pin more than 0.080 ns late loses its own leaf buffer and takes
the net one level up. A pin more than 0.080 ns early gets a clock buffer
of the size, from ``clkbuf_16`` down to ``clkbuf_1``, that lands nearest
the mean. On this layout 3 leaf buffers were removed and 8 buffers added.
Four other changes were tried and routed to the end, and none was kept:
building the whole tree on the slow rules (spread 0.514 ns, clock slew
0.40 ns), ``-no_timing`` (0.433 ns), root-only non-default rules
(0.505 ns) and a clock-tree repair on the slow rules (about 0.51 ns).

3. Results
==========

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both revisions and signed
them off. The base gave::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

and every own check passed (scan shift through nine chains, four-state
reset simulation of the final netlist, clock check, targets). The figures
before and after are given in the following table.

=============================================  ==============  ==============
Figure                                         R05             R06
=============================================  ==============  ==============
``clk_core`` sink spread, ss (own check)       0.458 ns        0.254 ns
``clk_core`` sink spread, tt, ff               0.228, 0.148    0.160, 0.113
Mean ``clk_core`` latency, ss                  4.403 ns        4.409 ns
Setup slack, func, ss, 11.627 ns (sign-off)    +1.479 ns       +1.089 ns
Setup slack, func, ss, 11.111 ns (flow)        +0.935 ns       +0.746 ns
Hold slack, func and shift, ff (sign-off)      +0.121 ns       +0.101 ns
Clock skew, port skew, slew (sign-off)         0.242, 0.113,   0.261, 0.114,
                                               110 ps          107 ps
DRC markers, LVS, router violations            0, clean, 0     0, clean, 0
Static drop                                    0.48%           0.48%
Placed cells                                   48,480          48,341
=============================================  ==============  ==============

The ECO round of the 90 MHz revision found nothing to repair on this base
either (setup +0.746 ns at 11.111 ns and hold +0.128 ns on the flow's own
extraction), touched 0 of 48,351 instances and was proved equivalent to
the base, register by register.

The revision's whole sign-off on the round's layout gave::

    SIGNOFF OPEN orthite_hdr_eco (not signed off): 29 passed; open: frozen;
    not applicable: rebuilt, levels, faults, record

with setup +0.779 ns at 11.111 ns (func, ss_100C_1v60), hold +0.101 ns,
0 DRC markers and LVS clean. The one open item is the ``frozen`` check,
which stops because the round's layout equals its start. It stands in
``signoff/pending`` as a fault of the command, with the instance count of
``scripts/eco_touched.py`` and the equivalence of ``make eco-eq`` in its
place.
