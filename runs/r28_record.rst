.. ==========================================================================
.. r28_record.rst  Record run of release 1.5
.. ==========================================================================

=============================
R28 Record run of release 1.5
=============================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
``d51371a`` with an empty build folder, at 4 threads and two sign-off
runs side by side, from 06:46 to 08:14 UTC; the layouts had been built
from the same clone by a first call that stopped at once, because
sign-off refuses ``--release`` and ``--record`` together ("CI and
releases compare figures with the record; write it in a run of your
own"). The verdicts were::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record
    SIGNOFF PASS orthite_hdr_eco: 30 passed; not applicable: rebuilt, levels,
    faults, record
    SIGNOFF PASS orthite_hdr_fix: 30 passed; not applicable: rebuilt, levels,
    faults, record
    SIGNOFF PASS orthite_hdr_compact: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record
    SIGNOFF PASS orthite_hdr_compact_eco: 30 passed; not applicable: rebuilt,
    levels, faults, record

The routed DEFs equal those of the working build of run R27, by SHA-256,
as given in the following table.

============================  ============
Layout                        SHA-256
============================  ============
``orthite_hdr``               ``0ac236f3``
``orthite_hdr_eco``           ``0ba72d69``
``orthite_hdr_fix``           ``799fb0a6``
``orthite_hdr_compact``       ``b39e51de``
``orthite_hdr_compact_eco``   ``7ec9f6ee``
============================  ============

Of the 30 own checks, 28 passed: scan shift, four-state, clocks and
targets of all five layouts, the spares of both bases, the grid and
macros of each ECO layout, and stepping B's front-end layers and rerouted
nets. The release-targets checks of both levels failed, because the clone's
``signoff/pending`` had no rows yet for the missed insertion. With the
rows of the next commit, ``make check-release-targets`` and ``make
compact-check-release-targets`` on the same build gave::

    standard_cell_power    35.896 mW    46.907    49.078  PENDING
    clock_latency           4.000 ns     4.065     4.064  PENDING
    standard_cell_power    45.100 mW    44.594    46.650  PASS
    clock_latency           4.000 ns     4.215     4.214  PENDING

2. Figures
==========

The main figures are given in the following table.

=================================  ========  ========  ==========  ========  ============
Figure                             Base      Revision  Stepping B  Compact   Compact rev.
=================================  ========  ========  ==========  ========  ============
Period (ns)                        11.627    11.111    11.627      11.627    11.111
Setup slack, ss (ns)               +0.522    +0.206    +0.522      +0.619    +0.190
Hold slack, ff (ns)                +0.070    +0.070    +0.070      +0.074    +0.074
Insertion, ss (ns)                 4.065     4.064     4.065       4.215     4.214
Sink spread, ss (own check, ns)    0.250     ..        0.250       0.273     ..
Standard-cell power (mW)           46.91     49.08     46.91       44.59     46.65
Static drop (%)                    0.57      0.59      0.57        0.53      0.56
Synthesized cells                  32,592    32,592    32,456      32,456    32,456
=================================  ========  ========  ==========  ========  ============

The block's standard cells take 2.23 mW more than in release 1.4 (run
R20). The sign-off's groups are clock 14.77 mW, sequential 16.78 mW and
combinational 15.35 mW, and the power table of the base
(``make power-tables``) gives 9.14 mW to the buffers that repair puts on
data nets and 14.27 mW to the clock tree and gates.

3. Not run
==========

No ``--release`` run was made. The bench part ``held_output`` was added
after this run; CI's bench, coverage and mutants checks ran it.
