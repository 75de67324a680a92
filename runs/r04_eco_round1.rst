.. ==========================================================================
.. r04_eco_round1.rst  First timing ECO round of the 90 MHz revision
.. ==========================================================================

=====================================================
R04 First timing ECO round of the 90 MHz revision
=====================================================

1. Run
======

The base was built to GDS in a private build folder (``make final gds``)
and the round was run on its ``final.odb`` with ``make eco eco-gds
eco-eq``, at 11.111 ns. Sign-off's ``slack``, ``electrical`` and
``clocks`` checks were run on the base at 11.111 ns (``make
eco-signoff-base``), and ``frozen``, ``equiv``, ``slack``,
``electrical``, ``clocks``, ``routing`` and ``antenna`` on the round's
layout with the revision's configuration (``make eco-signoff
ECO_CHECKS=...``).

2. Cause and fix
================

Nothing had to be fixed. The base was synthesized and placed against
10.555 ns, and at 11.111 ns its worst setup path keeps about 1 ns of slack
at the slow corner. The round's own timer, on the base's extracted
parasitics, found no path to repair:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   changed cells: 0
   nets to route again: 0

Sign-off gives the same picture. The worst setup path runs inside the
cross-power unit:

.. code-block:: text

   setup/func/ss_100C_1v60  1.0236 ns (at least 0),
     u_cross_power.c_plus_d_s2[11]$_DFFE_PP_/Q to u_cross_power.k2_part_s3[1][15]$_DFFE_PP_/D
   hold/func/ff_n40C_1v95   0.12144 ns (at least 0),
     u_pix_short_even_b.p0_rdata[3]$_DFF_P_/Q to u_warp_blend.even_older[17]$_DFFE_PP_/SCD

The round therefore touched no instance, and its DEF equals the base's.

3. Results
==========

The figures before and after the round, at 11.111 ns, are given in the
following table. Slack comes from sign-off's slack check, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, in the functional mode. The flow's
own figures on its extracted parasitics are given for comparison.

=============================  ==========  ==========
Figure                         Before      After
=============================  ==========  ==========
Setup WNS, sign-off (ns)       +1.024      +1.024
Setup TNS, sign-off (ns)       0           0
Hold WNS, sign-off (ns)        +0.121      +0.121
Hold TNS, sign-off (ns)        0           0
Setup WNS, flow (ns)           +0.935      +0.935
Hold WNS, flow (ns)            +0.125      +0.125
Slew, capacitance, fanout      0 / 0 / 0   0 / 0 / 0
Standard cells                 48,480      48,480
Instances touched              ..          0 of 48,490
=============================  ==========  ==========

The round's layout is proved equal to the base's routed netlist with
registers paired one to one (``eco-eq``, exit 0). Sign-off's ``equiv``,
``slack``, ``electrical``, ``clocks``, ``routing`` and ``antenna`` checks
passed on it.

4. Trial of the script
======================

Because round 1 changes nothing, the same script was also run at 10.0 ns
on the same base, in a separate folder, to exercise sizing, legalization
with locked cells and the incremental route. It resized 81 cells and moved
2, raised setup WNS at 10.0 ns from -0.176 to -0.135 ns, left no router DRC
marker, and was proved equivalent to the base. Sign-off's ``frozen`` check
passed all eight items on it (logic, clock tree, ports, pins, pin order,
outline, met5, via4) and counted 81 cells resized, 38 moved and 596 nets
rerouted. Sign-off counts a resized cell that was also moved under both
figures, where ``eco_touched.py`` counts it once. That layout is not part of
the revision.

5. Open
=======

Sign-off's ``frozen`` check ends in an error on round 1 (``frozen.start is
the final layout itself``), because it refuses a layout equal to its
start. The instance count and the paired equivalence stand in for it. The
other groups of sign-off (DRC, LVS, placement, grid, power and the rest)
were not run on the round's layout. An earlier trial at 10.0 ns, on a base
built before the and2_0 exclusion, added 825 buffers and resized 814
cells for 24 ps, so a round that must repair setup should check its
instance count before routing.
