.. ==========================================================================
.. r25_release.rst  Release run of release 1.4
.. ==========================================================================

=================================
R25 Release run of release 1.4
=================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``555b00a``, with an empty build folder and the locked copy beside it. It
built all five layouts to GDS and views and ran the whole sign-off of
each, two runs side by side at four threads each, then every own check.
The commits after ``555b00a`` touch only documents and the run records.
The run took 2 h 52 min on this machine (15 cores, 48 GB), from 17:43 to
20:36 (UTC), of which the stages took 20 minutes. The verdicts were::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS orthite_hdr_eco: 31 passed; not applicable: rebuilt, levels,
    faults

    SIGNOFF PASS orthite_hdr_fix: 31 passed; not applicable: rebuilt, levels,
    faults

    SIGNOFF PASS orthite_hdr_compact: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

    SIGNOFF PASS orthite_hdr_compact_eco: 31 passed; not applicable: rebuilt,
    levels, faults

2. Same layouts
===============

The three layouts of release 1.3 came out byte for byte those of runs R20
and R21, and the two compact layouts those of the record run R24, as the
SHA-256 of the routed DEFs in the following table shows.

============================  ==================================================================
Layout                        SHA-256 of the routed DEF
============================  ==================================================================
``orthite_hdr``               ``d3ce927def59bf119e0ee738d8f35c3ac37e259a88d5efe35e52d79abe9c8ad7``
``orthite_hdr_eco``           ``a4610009014023cdf54232ddea405dd789a1507507caa5ee02994a0c0cdbc344``
``orthite_hdr_fix``           ``2aff3ed9a56f7f8721065851b74e9e1c2a21a9c795718e82936f1c8747976cb4``
``orthite_hdr_compact``       ``3d6b6a63a63af081d5e45fe501fc179ebb878564b4463e74ef7c9832788a75db``
``orthite_hdr_compact_eco``   ``6448d6942a554aa6c7980236c67b4d77fd6f824f0b1aa28fd1972cde4582e25a``
============================  ==================================================================

3. Own checks
=============

All 30 own checks of the five layouts passed: scan shift through the nine
chains, the four-state reset check, the clock spread and the layout
targets of each layout; the spare check of both bases; the grid and
macros of each ECO layout against its base; stepping B's front-end
layers and rerouted nets; and the power and insertion targets of both
bases. The compact base's release targets read::

    target                     limit      base  revision  result
    standard_cell_power    45.100 mW    43.690    45.688  PASS
    clock_latency           4.000 ns     3.969     3.969  PASS

The block's standard-cell power stays PENDING with its row in
``signoff/pending`` (44.685 mW against 35.896 mW). The compact base's
clock check read a spread of 0.241, 0.155 and 0.118 ns at ss, tt and ff,
and its spare check 239 full groups with the farthest register
129.1 um from one. ``lock`` and ``record`` passed on all five layouts;
``record`` compared the compact layouts with the rows of run R24 and the
1.3 layouts with those of run R20.

4. Not done
===========

The record rows of the three 1.3 layouts are those of run R20; they were
not written again. The two sign-off runs side by side share the machine,
so the run times above are not those of one run alone.
