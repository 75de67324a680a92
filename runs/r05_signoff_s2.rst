.. ==========================================================================
.. r05_signoff_s2.rst  Second whole sign-off run, base at 86 MHz
.. ==========================================================================

=========================================
R05 Second whole sign-off, base at 86 MHz
=========================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the base from the frozen
RTL with the fixes of R03 (``and2_0`` left out, copied clock gates, the two
configuration entries) and ran the whole sign-off in modes func and shift
at the three corners, then the own checks on the final DEF. The figures
were recorded in ``runs/signoff.csv``.

2. Results
==========

The verdict was::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The main figures, before and after the changes of R03, are given in the
following table.

===============================================  ==============  ==============
Figure                                           R03             R05
===============================================  ==============  ==============
Setup slack, func, ss_100C_1v60, 11.627 ns       +1.233 ns       +1.479 ns
Hold slack, func and shift, ff_n40C_1v95         +0.137 ns       +0.121 ns
Setup slack, shift, ss_100C_1v60                 +12.311 ns      +12.417 ns
Clock latency (clk_core, ss)                     5.791 ns        4.499 ns
Clock skew, port skew (sign-off)                 0.243, 0.097    0.242, 0.113
Clock slew                                       130 ps          110 ps
DRC markers                                      8               0
Static drop, fed at the west and east edges      0.56%           0.48%
Power, workload run                              140.2 mW        140.1 mW
Placed cells                                     47,261          48,480
Utilization after layout                         48.6%           48.6%
===============================================  ==============  ==============

3. Own checks
=============

The scan shift simulation through all nine chains, the four-state reset
simulation of the final netlist and the target checks passed. The clock
check failed at the slow corner::

    ss_100C_1v60   func   clk_core    6637     4.229     4.403     4.687    0.458    0.314      -
      FAIL skew over 0.300 between u_pix_short_odd_b.u_macro/clk1 and u_pix_short_even_b.u_macro/clk1

The spread of all ``clk_core`` sinks is 0.458 ns, with two SRAM clock pins
at its ends, and 0.314 ns over the registers alone, against the flow's own
target of 0.300 ns. Setup and hold, which include the real arrivals, pass
at every corner, so the miss stands in ``signoff/pending`` as
``clock_skew_ss`` and the tree is left as it is.

4. Outline
==========

The outline of this run is frozen with the RTL in ``flow/settings.tcl``:
a core of 3351.100 x 2094.400 um and a die of 3411.820 x 2132.480 um
(7,275,638 um2), with 45.95% utilization as the plan defines it.
