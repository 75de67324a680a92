.. ==========================================================================
.. r09_release.rst  Release run of both revisions from a clean checkout
.. ==========================================================================

=========================================================
R09 Release run of both revisions from a clean checkout
=========================================================

1. Run
======

A clean clone of commit ``6fc6ab4``, with an empty build folder, was
rebuilt by ``make signoff``: synthesis at 11.627 ns, every layout stage
to GDS and views of the base, ECO round 1 with its GDS, views and
equivalence check, the whole sign-off of both revisions and the own
checks of both layouts. The routed DEFs of the base and of the revision
came out byte for byte as those of R07 and R08 (same SHA-256).

The first attempt passed ``--release --record`` together, which the
sign-off command refuses (``write it in a run of your own``), so it
stopped after the rebuild. The figures were then recorded with
``signoff run --record --only`` on the checks that give them (bench,
size, slack, power, exceptions, constrained, placement, routing) for both
revisions, committed as ``2cf7376``, and ``make signoff
SIGNOFF_FLAGS=--release`` ran the whole sign-off of both at that commit.

2. Verdicts
===========

The base gave::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The 90 MHz revision gave::

    SIGNOFF FAIL orthite_hdr_eco (not signed off): 30 passed; failed: slack;
    not applicable: rebuilt, levels, faults

Every own check passed, on both layouts: scan shift through the nine
chains, four-state reset simulation of the netlist, clock check and
targets, and the grid and macro check of the revision against the base.
The release bars leave no room for an open item, so the revision's
pending slack row, which gives ``SIGNOFF OPEN`` in an ordinary run (R08),
gives ``SIGNOFF FAIL`` here.

3. Figures
==========

=========================================  =====================  =====================
Figure                                     Base                   Revision
=========================================  =====================  =====================
``clk_core`` period                        11.627 ns              11.111 ns
Setup slack, func, ss_100C_1v60            +0.350 ns              -0.109 ns
Hold slack, func and shift, ff_n40C_1v95   +0.125 ns              +0.125 ns
Setup slack, shift, ss_100C_1v60           +13.729 ns             +13.729 ns
Power, workload (5 mW per SRAM, estimate)  139.9 mW               144.1 mW
Static drop (5 mW per SRAM, estimate)      0.51%                  0.53%
Clock latency, skew, port skew (ss)        5.07, 0.313, 0.119 ns  5.07, 0.312, 0.118 ns
DRC markers, LVS, router violations        0, clean, 0            0, clean, 0
Placed cells, standard-cell area           48,591, 492,908 um2    48,591, 492,934 um2
Coverage, lines and branches               99.30%, 99.07%         same RTL
Mutants, all and control                   96.7%, 80.0%           same RTL
Instances touched by the ECO               ..                     22 of 48,601
=========================================  =====================  =====================

4. Open
=======

- The 90 MHz revision misses 11.111 ns by 0.109 ns on 2 of 14,143
  endpoints, in one ripple carry of the radix-8 twiddle multiplier
  (``runs/r08_eco_rounds.rst``, ``signoff/pending``). It is not signed
  off.
- The SRAM read paths, and with them the setup and hold figures, rest on
  the macro's typical view; power and drop rest on 5 mW per SRAM. All are
  estimates.
