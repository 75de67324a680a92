.. ==========================================================================
.. r17_release.rst  Release 1.2: both revisions signed off
.. ==========================================================================

=====================================================
R17 Release 1.2: both revisions signed off
=====================================================

1. Changes from release 1.1
===========================

* ``clk_core`` is built as the regional tree: each unit clock gate is
  copied for every 200 of its registers and stands at their centre, and
  the tree builder builds with ``buf`` cells over the copies
  (``flow/clock_regions.tcl``; runs R13, R15).
* Early leaves and SRAM clock pins are delayed after the tree, on global
  routes and, on the slow extraction of the routed wires, after detailed
  routing (``flow/clock_leaves.tcl``, ``flow/clock_balance.tcl``). The
  early-leaf step now sees registers with a bus index too.
* Slew is repaired on the routed wires, and input ports that repair left
  with logic beside their buffer get a buffer again.
* Probe cells are kept out of synthesis and layout.
* The ECO round keeps the base's 0.100 ns setup margin.

RTL, constraints, outline, pins, macros, grid and testbench are those of
release 1.1.

2. Runs
=======

The ``--record`` run of run R16 wrote the figures of both revisions into
``runs/signoff.csv``, committed as ``01a6b70``. A clean clone of that
commit, with an empty build folder, was then rebuilt by ``make signoff
SIGNOFF_FLAGS=--release``: synthesis, every layout stage of the base to
GDS and views, ECO round 1 with its GDS, views and equivalence check, the
whole sign-off of both revisions, the own checks of both layouts and the
power tables.

3. Verdicts
===========

The base and the 90 MHz revision gave::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

    SIGNOFF PASS orthite_hdr_eco: 30 passed; not applicable: lock, rebuilt,
    levels, faults

``make signoff`` ended with exit status 0. Every own check passed on both
layouts: scan shift through the nine chains, the four-state reset check,
the clock spread at three corners and two modes (0.262, 0.154 and
0.115 ns at ss, tt and ff against the 0.300 ns tree target), the targets
and floorplan check, and the grid and macro check of the revision
against the base. The release-targets check passed with both targets
PENDING, each with its row in ``signoff/pending``. The sign-off's
``record`` check compared 17 figures of each revision with
``runs/signoff.csv`` and passed.

The ``lock`` check was not applicable in this run: the clean clone stood
in a folder without the locked copy of the testbench beside it, so
nothing was compared. It passed in the record run R16 on the same
testbench, and CI runs it on every clean checkout.

4. Figures
==========

The figures of the release run are those of run R16 (section 3 there
gives them beside release 1.1's, and section 4 the power by kind of
cell); the routed DEFs of the base and of the revision came out
byte for byte as those of the record run (same SHA-256), and the
sign-off figures of both equal the recorded ones.

==============================================  ==============  ==============
Figure                                          Base            Revision
==============================================  ==============  ==============
Period                                          11.627 ns       11.111 ns
Setup slack, func, ss (e)                       +0.497 ns       +0.223 ns
Hold slack, func and shift, ff (e)              +0.073 ns       +0.073 ns
``clk_core`` insertion, ss / tt / ff            4.14 / 2.32 /   4.14 / 2.32 /
                                                1.55 ns         1.55 ns
Power, workload (e)                             143.66 mW       147.99 mW
Standard-cell power                             45.92 mW        48.04 mW
Instances touched by ECO round 1                ..              92 of 48,320
DRC markers, LVS                                0, clean        0, clean
==============================================  ==============  ==============

``routed.png``, ``congestion.png`` and ``tree.png`` are drawn from this
layout by ``make run-pictures`` (on the record run's build, whose DEFs
are the same).

5. Open
=======

Both targets of release 1.2 are missed and stand in ``signoff/pending``:
standard-cell power 45.92 mW against 35.90 mW, and insertion 4.14 ns
against 4.0 ns. Run R18 tries a trunk without its fanout-1 buffer after
this release.
