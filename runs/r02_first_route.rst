.. ==========================================================================
.. r02_first_route.rst  First clock tree, routing and GDS
.. ==========================================================================

===============================================
R02 First clock tree, routing and GDS
===============================================

1. Run
======

The placed design of R01 was taken through the clock tree, global and
detailed routing, fill and GDS (``make final gds``), with the flow working
to 10.555 ns. Sign-off's ``slack``, ``electrical``, ``clocks``,
``placement``, ``antenna``, ``grid``, ``routing`` and ``macros`` checks were
run on the final DEF.

2. Faults and fixes
===================

Three faults of the first attempt were fixed before this record's figures.

The layer adjustments suggested for sky130hd (0.60, 0.45, 0.20 and 0.15 on
met1 to met4) left 410 tracks of global-route overflow at the macro
corners, where channel logic meets the gaps. The signal layers are only
about 10% used, so the adjustments were cut to 0.10, 0.20, 0.00 and 0.05,
which gave no overflow before and after repair. The stage now stops on any
overflow.

Sign-off found three met4 antenna faults that the router's own check had
passed. The kit's cell LEF gives the diode's pin a gate area, so the
router counted protected nets about three times too low. The flow now
reads a copy of the cell LEF without that entry.

Placement left 12 ports wired straight to logic, and ``apb_pready`` had a
0.55 ns slew, so ``electrical`` failed. Every switching port now gets a
buffer and every constant output its own tie beside the pin.

3. Results
==========

The figures per stage are given in the following table.

==========================  ========  =======  ========  ======  ========
Stage                       WNS ns    Hold ns  Overflow  DRC     Cells
==========================  ========  =======  ========  ======  ========
Clock tree (10.555 ns)      +0.224    +0.150   ..        ..      46,884
Global route, repaired      +0.381    +0.150   0         ..      47,235
Final, extracted, 10.555    +0.419    +0.142   ..        0       47,261
Final, extracted, 11.111    +0.878    +0.142   ..        0       47,261
Final, extracted, 11.627    +1.187    +0.142   ..        0       47,261
==========================  ========  =======  ========  ======  ========

Sign-off's checks gave setup +1.233 ns at 11.627 ns, hold +0.137 ns, clock
latency 5.79 ns, skew 0.243 ns, port skew 0.097 ns and clock slew 130 ps,
and every group that was run passed.

4. Open
=======

The ``clk_core`` insertion delay of 5.6 ns (mean, ss) and its register
spread of 0.43 ns are large for a block of this size. The spread is above
the flow's own 0.300 ns target, which the own clock check reports. DRC and
LVS were not run in this record.
