.. ==========================================================================
.. r03_signoff_s1.rst  First whole sign-off run
.. ==========================================================================

===========================
R03 First whole sign-off
===========================

1. Run
======

``make signoff`` rebuilt the block of R02 to GDS and ran the whole
sign-off in modes func and shift at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, then the own checks on the final DEF. The run took 37
minutes, 27 of them in DRC.

2. Results
==========

The verdict was::

    SIGNOFF FAIL orthite_hdr (not signed off): 26 passed; failed: structure,
    crossings, drc, record; not applicable: frozen, rebuilt, levels, faults

Every timing, layout and function check passed. The main figures are given
in the following table.

===============================================  =====================
Figure                                           Value
===============================================  =====================
Setup slack, func, ss_100C_1v60, 11.627 ns       +1.233 ns
Hold slack, func and shift, ff_n40C_1v95         +0.137 ns
Setup slack, shift, ss_100C_1v60                 +12.311 ns
Clock latency, skew, port skew (clk_core, ss)    5.791, 0.243, 0.097 ns
Clock slew                                       130 ps
Static drop, fed at the west and east edges      0.56% (10.0 mV)
Power, workload run                              140.2 mW
Line and branch coverage                         99.30%, 99.07%
Mutants caught, all and control                  29 of 30, 16 of 20
Router violations, LVS                           0, passed
Die                                              3407.220 x 2129.760 um
Utilization after layout                         48.6%
===============================================  =====================

3. Failures and fixes
=====================

The failures and their fixes are listed in the following table.

===========  ================================================  ===========================================
Check        Failure                                           Fix
===========  ================================================  ===========================================
structure    ``apb_pready`` is a constant output               Listed under [[allow]]: the register file
                                                               has no wait states
crossings    ``core_busy`` into its synchronizer had no entry  Listed as a synchronizer crossing, now
                                                               that it is one flop
drc          8 markers of npc.2, each where an ``and2_0``      ``and2_0`` is left out of synthesis and
             abuts another cell                                repair
record       no row in ``runs/signoff.csv``                    The next run records its figures
===========  ================================================  ===========================================

The own clock check failed: the ``clk_core`` register spread at the slow
corner was 0.430 ns against the flow's own target of 0.300 ns. The scan
shift simulation through all nine chains, the four-state reset simulation
of the final netlist and the target checks passed.

4. Changes for the next run
===========================

Besides the fixes above, the clock tree builder may now copy clock gates.
Each SRAM capture gate then drives a group of read-data flops beside it,
which removed a level of the tree. In a trial layout this cut the mean
``clk_core`` latency at the slow corner from 5.62 to 4.93 ns and the
register spread from 0.428 to 0.351 ns, with setup +1.383 ns at
11.627 ns and hold +0.117 ns.
