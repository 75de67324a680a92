.. ==========================================================================
.. r11_release.rst  Release 1.1: both revisions signed off
.. ==========================================================================

=====================================================
R11 Release 1.1: both revisions signed off
=====================================================

1. Changes from release 1.0
===========================

* Synthesis times ``clk_core`` at the revision's 11.111 ns; every layout
  stage of the base stays at 11.627 ns (``Makefile``, ``flow/flow.mk``;
  run R10, section 4).
* After global placement every cell of the FFT pipeline that stands
  beyond a macro row from the centre of its loads moves there
  (``load_guides``), and the placement stage reports row crossings and
  stops on one inside the FFT pipeline after logic
  (``flow/crossings.tcl``; run R10).
* Global route routes again from scratch once where the incremental
  route leaves overflow.
* Early register leaves of ``clk_core`` get a delay buffer after the tree
  is built (section 2).

Outline, macros, pins, grid, RTL, constraints and testbench are those of
release 1.0.

2. Clock tree
=============

On the placement of R10, trial 17b, the own clock check failed: the
registers of ``clk_core`` spread over 0.310 ns at ss_100C_1v60 once
extracted, against the tree target of 0.300 ns. The six earliest sinks
were in the south band (``u_output``, the SRAM wrappers' read-issue
flops), 0.13 ns before the register mean, and the latest 37 were the row
reader's gated leaves, 0.18 ns after it; the tree builder's ``-max_skew``
at 0.250 ns gave the same tree. ``flow/cts.tcl`` now gives every register
leaf whose earliest register lies more than ``leaf_early_limit`` before
the register mean (slow extraction rules on placement estimates) a delay
buffer at its input, sized to bring the leaf nearest the mean.

=================  ======  ==========  ============  ============  ===============
Limit              Leaves  Spread, ss  Base, 11.627  Base, 11.111  ECO round 1
=================  ======  ==========  ============  ============  ===============
none (17b)         0       0.310 ns    +0.340 ns     -0.176 ns     54 cells
0.100 ns           4       0.300 ns    +0.760 ns     +0.244 ns     no change
0.080 ns (kept)    7       0.275 ns    +0.504 ns     -0.012 ns     7 cells
=================  ======  ==========  ============  ============  ===============

Spread from the own clock check, slacks from the flow's extraction at
ss_100C_1v60. 0.100 ns met 11.111 ns without an ECO but left no margin on
the spread; 0.080 ns, the limit that the SRAM clock pins already use,
keeps 25 ps.

3. Runs
=======

A whole ``make signoff SIGNOFF_FLAGS=--record`` at commit ``272be83``
(the build of the working checkout) wrote the figures of both revisions
into ``runs/signoff.csv``, which was committed with the documents as
``63db88a``. A clean clone of that commit, with an empty build folder,
was then rebuilt by ``make signoff SIGNOFF_FLAGS=--release``: synthesis,
every layout stage of the base to GDS and views, ECO round 1 with its
GDS, views and equivalence check, the whole sign-off of both revisions
and the own checks of both layouts. ``routed.png`` and ``congestion.png``
are drawn from this layout by ``make route-pictures`` and ``fft_units.png``
by ``make fft-picture``, each then resized by ImageMagick.

4. Verdicts
===========

The base gave::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The 90 MHz revision gave::

    SIGNOFF PASS orthite_hdr_eco: 31 passed; not applicable: rebuilt, levels,
    faults

``make signoff`` ended with exit status 0, and every own check passed on
both layouts: scan shift through the nine chains, the four-state reset
check, the clock spread at three corners and two modes (0.275 ns at ss,
target 0.300 ns), the targets and floorplan check, and the grid and macro
check of the revision against the base. The routed DEFs of the base and
of the revision came out byte for byte as those of the ``--record`` run
(same SHA-256), and its figures equal the recorded ones.

5. Figures
==========

Sign-off figures of the release run unless marked (flow). (e) marks
figures that rest on the SRAM's typical-only view or on 5 mW per SRAM.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Base, 11.627 ns
     - Revision, 11.111 ns
     - Limit
   * - Setup slack, func, ss_100C_1v60 (e)
     - +0.637 ns
     - +0.151 ns
     - at least 0
   * - Hold slack, func and shift, ff_n40C_1v95 (e)
     - +0.129 ns
     - +0.129 ns
     - at least 0
   * - Setup slack, shift, ss_100C_1v60
     - +13.170 ns
     - +13.170 ns
     - at least 0
   * - Power, workload (e)
     - 139.97 mW
     - 144.11 mW
     - ..
   * - Static IR drop, worst rail (e)
     - 0.52%
     - 0.54%
     - at most 3%
   * - Cells synthesized (sign-off ``size``)
     - 32,464
     - same netlist
     - at most 76,000
   * - Placed cells, standard-cell area
     - 46,617, 485,439 um2
     - same but 7 sizes
     - ..
   * - ``clk_core`` insertion, sign-off skew, port skew, ss
     - 5.45 ns, 0.378 ns, 0.129 ns
     - same tree
     - ..
   * - ``clk_core`` sink spread, own check, ss
     - 0.275 ns
     - 0.275 ns
     - 0.300 ns (tree target)
   * - Worst SRAM read path, ss (flow, e)
     - +2.981 ns
     - +2.723 ns (base layout at 11.111 ns)
     - at least 0
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Coverage, mutants
     - 99.30% / 99.07%, 29 of 30 / 16 of 20
     - same RTL
     - 90%, 26 of 30 / 14 of 20


6. ECO round 1
==============

Round 1 at 11.111 ns on the routed base resized 7 of the base's 46,627
instances (0.015%; fill, tap and decap cells left out), added, removed
and moved none (``build/orthite_hdr/eco/round1/touched_cells.tsv``):

============================  ===============  ===============
Instance                      Base             Revision
============================  ===============  ===============
``rebuffer8263``              ``buf_6``        ``buf_2``
``u_cross_power._11604_``     ``or2_4``        ``or2_2``
``u_cross_power._11631_``     ``a21oi_1``      ``a21oi_2``
``u_cross_power._12523_``     ``or2_1``        ``or2_4``
``u_cross_power._16461_``     ``o21ai_0``      ``o21ai_1``
``u_warp_blend._5602_``       ``inv_1``        ``clkinv_1``
``u_warp_blend._5638_``       ``inv_1``        ``clkinv_1``
============================  ===============  ===============

The flow's extraction read -0.012 ns at 11.111 ns before the round and
+0.044 ns after it. The round's netlist is proved equivalent to the
base's (``make eco-eq``), the sign-off's ``frozen`` check passes on the
changed layout, and the own grid and macro check finds rails, straps and
macros unchanged. Rounds 2 and 3 were not run.

7. Worst path
=============

The revision's worst setup path at sign-off in release 1.0 (R09) ran from
``u_fft.u_twiddle8.operand_re[0]`` across the middle macro row into the
radix-8 twiddle multiplier's adders, -0.109 ns at 11.111 ns. Its longest
net spanned 444 um (half-perimeter); an ``inv_16``/``inv_12`` pair with
its 344 um and 444 um of wire took 0.415 ns from the register's output to
the first adder (flow's extraction, R10 section 1).

In release 1.1 the revision's worst setup path at sign-off runs from
``u_warp_blend.gather_s11[1]`` to ``u_warp_blend.diff_cross[12]``,
+0.151 ns at 11.111 ns: a chain of full adders inside the warp unit whose
longest net spans 20 um (half-perimeter, the flow's view of the same
layout), with no wire delay worth reading on the flow's extraction. The
twiddle multiplier's worst path, ``operand_re[0]`` to ``low_re[20]`` as
in 1.0, now has +0.352 ns on the flow's extraction and 48 um as its
longest net.

