.. ==========================================================================
.. r21_release.rst  Release 1.3: base, 90 MHz revision and stepping B
.. ==========================================================================

==============================================================
R21 Release 1.3: base, 90 MHz revision and stepping B
==============================================================

1. Run
======

The ``--record`` run R20 wrote the figures of the three layouts into
``runs/signoff.csv``. A clean clone of commit ``a329155``, whose commits
after R20's ``d2d0c6e`` change only documents and ``tools/README.rst``,
was rebuilt with an empty build folder by::

    make signoff SIGNOFF_FLAGS=--release

That rebuilt synthesis, every layout stage of the base to GDS and views,
ECO round 1 of the 90 MHz revision with its GDS, views and equivalence
check, and stepping B: the patched copy, its synthesis, the metal ECO on
the routed base, its GDS and views. The whole sign-off of each of the
three layouts, every own check of each and the power tables followed.
The run took 2 h 22 min on four threads, from 11:31 to 13:53 (UTC).

The locked copy of the testbench stood beside the clone, so ``lock`` was
applicable and passed on all three layouts (in R17 it was not
applicable).

2. Verdicts
===========

::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS orthite_hdr_eco: 31 passed; not applicable: rebuilt, levels,
    faults

    SIGNOFF PASS orthite_hdr_fix: 31 passed; not applicable: rebuilt, levels,
    faults

``make signoff`` ended without an error; its summary gave every own check
as passed and the three verdicts above. The sign-off's ``record`` check
compared 17 figures of each layout with ``runs/signoff.csv`` and passed
on all three.

Every own check passed on the three layouts: scan shift through the nine
chains, the four-state reset check, the clock spread at three corners and
two modes, the targets and floorplan check, the spare check (366 full
groups, every register within 88.3 um of one), the grid and macro check
of both ECO layouts against the base, the GDS front-end compare of
stepping B against the base (identical on every front-end layer and on
li1), and stepping B's rerouted nets::

    PASS: 99 nets rerouted as the ECO touched them, none of them a clock net

The release-targets check passed: insertion 3.964 ns against 4.000 ns,
met; standard-cell power 44.685 mW (base) and 46.725 mW (revision),
PENDING with its row in ``signoff/pending``.

3. Same layouts as the record
=============================

The routed DEFs of the clean rebuild have the same SHA-256 as those of
the record run R20:

===================  ==================================================================
Layout               SHA-256 of the routed DEF
===================  ==================================================================
``orthite_hdr``      ``d3ce927def59bf119e0ee738d8f35c3ac37e259a88d5efe35e52d79abe9c8ad7``
``orthite_hdr_eco``  ``a4610009014023cdf54232ddea405dd789a1507507caa5ee02994a0c0cdbc344``
``orthite_hdr_fix``  ``2aff3ed9a56f7f8721065851b74e9e1c2a21a9c795718e82936f1c8747976cb4``
===================  ==================================================================

4. Figures
==========

The figures are those of run R20 (``runs/r20_record.rst`` gives the spare
plan, the ECO's spare cells with their distances, the slack at the
changed registers and the clock tree by corner); this run's sign-off
figures equal them.

==============================================  ============  ============  ============
Figure                                          Base          Revision      Stepping B
==============================================  ============  ============  ============
Period                                          11.627 ns     11.111 ns     11.627 ns
Setup slack, func, ss (e)                       +0.607 ns     +0.138 ns     +0.607 ns
Hold slack, func and shift, ff (e)              +0.069 ns     +0.069 ns     +0.069 ns
``clk_core`` insertion, ss (sign-off)           3.964 ns      3.964 ns      3.964 ns
Spread, ss / tt / ff (own clock check)          0.245 /       0.245 /       0.244 /
                                                0.139 /       0.139 /       0.138 /
                                                0.099 ns      0.099 ns      0.099 ns
Power, workload (e)                             142.42 mW     146.67 mW     142.42 mW
Standard-cell power                             44.68 mW      46.72 mW      44.69 mW
Instances touched by the ECO                    ..            10 of 52,808  0 cells,
                                                                            99 nets
Synthesized cells                               32,464        32,464        33,180
DRC markers, LVS                                0, clean      0, clean      0, clean
==============================================  ============  ============  ============

5. Sign-off of stepping B
=========================

The check lines of stepping B's sign-off in this run, notes left out
(the revision's list the same checks; the base's too, save ``frozen``,
which is not applicable to it)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  crossings    8 of 8 items passed, 131 s
    PASS  bench        16 of 16 items passed, 238 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  placement    4 of 4 items passed, 281 s
    PASS  frozen       8 of 8 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  electrical   19 of 19 items passed, 431 s
    PASS  slack        45 of 45 items passed, 433 s
    PASS  corners      12 of 12 items passed, 434 s
    PASS  grid         7 of 7 items passed, 546 s
    PASS  antenna      1 of 1 items passed, 593 s
    PASS  power        4 of 4 items passed, 653 s
    PASS  constrained  19 of 19 items passed, 656 s
    PASS  clocks       16 of 16 items passed, 656 s
    PASS  exceptions   3 of 3 items passed, 657 s
    PASS  sdc          21 of 21 items passed, 657 s
    PASS  coverage     3 of 3 items passed, 686 s
    PASS  routing      6 of 6 items passed, 755 s
    PASS  macros       7 of 7 items passed, 756 s
    PASS  ir           2 of 2 items passed, 911 s
    PASS  gatesim      24 of 24 items passed, 1386 s
    PASS  lvs          10 of 10 items passed, 1420 s
    PASS  rtl          7 of 7 items passed, 1621 s
    PASS  mutants      2 of 2 items passed, 1895 s
    PASS  drc          3 of 3 items passed, 2714 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s

6. Open
=======

- Standard-cell power, 44.68 mW against 35.90 mW, stays in
  ``signoff/pending``.
- No 90 MHz layout of stepping B is made (design review, R6-4).
- The directed tests of stepping B leave gaps (design review, R6-9):
  ``equiv`` proves the layout equal to the patched RTL at every input,
  but that the RTL meets the specification at the untested points rests
  on reading its one-line change, not on a test.
- Surviving mutants 26, 102, 103, 104 and 110 are as in R20.
