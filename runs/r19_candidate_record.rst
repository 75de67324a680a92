.. ==========================================================================
.. r19_candidate_record.rst  Record run of the candidate after release 1.2
.. ==========================================================================

=====================================================
R19 Record run of the candidate after release 1.2
=====================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on the working checkout of
commit ``0b1e880``, the flow after release 1.2 (trunk step, routed slew
repair with the scan enable freed, ECO setup repair on failing paths'
cells alone; run R18). Every stage from the floorplan on was built again,
since the flow's settings changed; synthesis's netlist is release 1.2's.
Both revisions went to GDS and views, ECO round 1 with its equivalence
check, the whole sign-off of both and the own checks of both layouts.
The figures were written to ``runs/signoff.csv``. The ``--release`` run
from a clean checkout has not been made, so this layout is not released;
release 1.2 (``v1.2``) stays the released version.

2. Verdicts
===========

::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    SIGNOFF PASS orthite_hdr_eco: 30 passed; not applicable: rebuilt, levels,
    faults, record

Every own check passed on both layouts (scan shift, x-check, clock
spread 0.258, 0.143 and 0.102 ns at ss, tt and ff, targets, the
revision's grid and macros), but for the release-targets check, which
failed as it should: the insertion target is met (3.923 ns base,
3.924 ns revision) while ``signoff/pending`` still had its row. The row
was then taken out of ``signoff/pending``, and the check, run again on
the same reports, passed with the insertion met and the standard-cell
power PENDING (45.590 mW base, 47.693 mW revision, against 35.896 mW).
The ECO round was proved equivalent to the base by ``make eco-eq``.

3. Figures
==========

Sign-off figures, against release 1.2 (run R17).

==============================================  ==============  ==============
Figure                                          Release 1.2     Candidate, R19
==============================================  ==============  ==============
Setup slack, base, 11.627 ns (e)                +0.497 ns       +0.528 ns
Setup slack, revision, 11.111 ns (e)            +0.223 ns       +0.119 ns
Hold slack, ff (e)                              +0.073 ns       +0.081 ns
``clk_core`` insertion, ss / tt / ff            4.14 / 2.32 /   3.92 / 2.21 /
                                                1.55 ns         1.46 ns
Clock skew, port skew, clock slew               0.295, 0.137,   0.268, 0.119,
                                                106 ps          105 ps
Power, base / revision (e)                      143.66 /        143.33 /
                                                147.99 mW       147.65 mW
Standard-cell power, base / revision            45.92 /         45.59 /
                                                48.04 mW        47.69 mW
Static drop, base (e)                           0.56%           0.56%
Placed cells, cell area, base                   48,310,         48,294,
                                                498,383 um2     496,904 um2
Instances touched by ECO round 1                92 (0.19%)      67 (0.14%)
DRC markers, LVS                                0, clean        0, clean
==============================================  ==============  ==============
