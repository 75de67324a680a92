.. ==========================================================================
.. r07_base_own_clock.rst  The base closed again at its own 86 MHz clock
.. ==========================================================================

==============================================
R07 The base closed again at its own 86 MHz
==============================================

1. Cause
========

Up to R06 the base was synthesized, placed and repaired against 10.555 ns,
9% shorter than its own 11.627 ns, so that the 90 MHz revision would only
have to size and buffer. The base was thus a 95 MHz layout signed off at
86 MHz: the ECO round of R06 found nothing to repair (+0.779 ns at
11.111 ns), touched no instance, and the ``frozen`` check refused a layout
equal to its start.

2. Changes
==========

- ``SYNTH_PERIOD`` and ``LAYOUT_PERIOD`` are 11.627 ns, so no stage of the
  base times ``clk_core`` at a shorter period. The freeze gate of R01 is
  made again with ``make place SYNTH_PERIOD=10.555 LAYOUT_PERIOD=10.555
  BUILD=build/freeze_gate`` and is not the default.
- Setup repair keeps a margin of 0.100 ns beyond the SDC's uncertainty and
  derates (``setup_margin`` in ``flow/settings.tcl``), because in R06 the
  worst slack fell by 0.135 ns from global route (plain estimates) to
  extraction and by another 0.098 ns to sign-off.
- Repair on global routes prices wires by the slow extraction rules. A
  first try that went back to the plain estimates for hold repair read
  -0.496 ns on those estimates after a setup repair that had read
  +0.310 ns on the rules, so both repairs now use the rules. At global
  route the rules read +0.317 ns; extraction then gave +0.299 ns.
- Every clock gate takes ``sdlclkp_4`` before the tree is built (section 4).

The new synthesis gives 32,727 cells (32,909 at 10.555 ns); the count by
unit is in the specification, section 8. On the frozen outline it starts
at 45.94% utilization, above 45.5%, so the outline stays.

3. The clock tree of R06
========================

The routed tree of R06 was read from the database (the ``clk_core`` path to
each register, with the level, cell, fanout and load of each stage). Its
root buffer stands by the pin at the south end of the west edge, and three
stages of ``clkbuf_16`` (1.4 ns at ss, shared by every path) carry the
clock to the middle of the core. The five unit clock gates sit where the
placer put them, beside their units, so each is a leaf of the ``clk_core``
tree at depth 7 and its own tree of three or four levels stacks under it:
about 5,500 of the 6,637 registers are gated. Every free branch was padded
to match with four or five buffers of fanout 1 and 3 to 10 fF of load,
0.2 ns each. The tree had 12 to 14 levels and 4.49 ns of insertion.

The unshared part of a path, on which 5% OCV acts, is what the padding
adds to. Two changes follow from the report: a shorter common trunk, with
``clk_core`` at the middle of the south edge, at the foot of the central
channel, and the five unit gates on one buffer of their own off the
trunk, so that the gated trees no longer stack on a full-depth tree. Both
were routed to the end and extracted; the table below gives them with the
other trials, all on the new netlist and at ss_100C_1v60 (flow
extraction).

=====  ===============================================  =========  =======  ==========  =================
Trial  Tree                                             Latency    Spread   Setup       Setup 11.111 ns
                                                        mean, ns   ns       11.627 ns   WNS / TNS, ns
=====  ===============================================  =========  =======  ==========  =================
A      as R06                                           4.585      0.326    +0.333      -0.183 / -0.862
B      A, ``clk_core`` at the middle of the south edge  4.404      0.430    +0.228      -0.288 / -12.640
C      B, unit gates on their own branch                4.342      0.381    +0.264      -0.252 / -6.655
D      A, tree builder's skew limit 0.200 ns            5.043      0.372    -0.128      -0.644 / -4.608
E      A, delay buffers on 24 early leaf groups         4.587      0.369    +0.157      -0.329 / -17.176
F      A, 9 late capture gates to ``sdlclkp_4`` after   4.581      0.328    +0.043      -0.473 / -1.347
       the tree
G      A, every clock gate ``sdlclkp_4`` before the     5.023      0.288    +0.299      -0.217 / -1.126
       tree (kept)
H      G and C                                          3.661      0.371    +0.176      -0.340 / -13.658
=====  ===============================================  =========  =======  ==========  =================

The shorter trunk and the gate branch cut the insertion by up to 1.4 ns
(H), but on this netlist every trial that did so lost setup slack and
widened the spread of register arrivals beyond the own clock check's
0.300 ns, because the tree builder then balanced the gated and free
branches less well. With the tree as R06 builds it (A) the spread was
0.326 ns: the latest registers were the read-data registers of two SRAMs
behind capture gates of drive 1, 0.194 ns after the mean. Trial G gives
every clock gate the strongest size before the tree is built; it is the
only trial that passes the clock check, and it keeps most of A's slack,
so it is kept, at the cost of 0.44 ns more insertion. No shorter tree was
found that kept both slack and spread; the tree is frozen for the
revision as G builds it.

4. Results
==========

``signoff run signoff/orthite_hdr.toml`` on the routed base gave::

    SIGNOFF FAIL orthite_hdr (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

The one failure is ``record``: ``runs/signoff.csv`` still held R06's
setup slack of +1.089 ns, and a base at its own clock reads +0.350 ns.
Every check of the design passed, and the record is made again by the
release run. The own checks all passed: scan shift through the nine
chains, four-state reset simulation of the final netlist, clock check
(``clk_core`` spread 0.280 ns at ss, 0.142 ns at tt, 0.096 ns at ff) and
targets.

==============================================  ==============  ==============
Figure                                          R06             R07
==============================================  ==============  ==============
Synthesis period, cells                         10.555 ns,      11.627 ns,
                                                32,908          32,727
Utilization at the floorplan                    45.95%          45.94%
Setup slack, func, ss, 11.627 ns (sign-off)     +1.089 ns       +0.350 ns
Setup slack, func, ss, 11.111 ns (flow)         +0.746 ns       -0.217 ns
Hold slack, func and shift, ff (sign-off)       +0.101 ns       +0.125 ns
Setup slack, shift, ss (sign-off)               +12.414 ns      +13.729 ns
Worst SRAM read path, ss, 11.627 ns (flow,      ..              +2.500 ns
estimate)
Worst SRAM read path, ss, 11.111 ns (flow,      ..              +2.242 ns
estimate)
Mean ``clk_core`` latency, ss (sign-off)        4.49 ns         5.07 ns
Clock skew, port skew, slew (sign-off)          0.261, 0.114,   0.313, 0.119,
                                                107 ps          131 ps
Power, workload (sign-off, 5 mW per SRAM)       ..              139.9 mW
Static drop (5 mW per SRAM)                     0.48%           0.51%
DRC markers, LVS, router violations             0, clean, 0     0, clean, 0
Placed cells, standard-cell area                48,341,         48,591,
                                                494,612 um2     492,908 um2
==============================================  ==============  ==============

The worst SRAM read path (``u_pix_long_b.u_macro/dout1[18]`` to
``u_pix_long_b.p1_rdata[18]``, falling edge to the next rising edge) rests
on the SRAM's typical view and is an estimate.

5. Worst setup paths
====================

The five worst setup paths at ss_100C_1v60, func, on the flow's
extraction of the routed base, are listed below at both periods. They are
the revision's work list.

=========  =========  ====  ==========================================================
11.627 ns  11.111 ns  Unit  Path
=========  =========  ====  ==========================================================
+0.299     -0.217     fft   ``u_twiddle8.operand_re[6]`` to ``u_twiddle8.low_re[20]``:
                            radix-8 twiddle multiplier, 16 full adders in a ripple
                            carry
+0.324     -0.192     fft   ``u_stage5.delay_im[0][0]`` to ``u_stage5.delay_im[0][15]``:
                            butterfly adder of stage 5
+0.395     -0.121     fft   ``u_stage5.delay_im[0][0]`` to ``u_stage5.delay_im[0][14]``
+0.395     -0.121     fft   ``phase[1]`` to ``u_stage2.delay_re[0][15]``: stage 2
                            butterfly with its select
+0.426     -0.090     fft   ``u_twiddle8.out_im[0]`` to ``u_stage5.out_im[15]``
=========  =========  ====  ==========================================================

Of the three kinds that the plan expected to bind, only the twiddle
multipliers appear: the first path is the radix-8 twiddle multiplier. The
reciprocal (rsqrt) table and the peak's running maximum are not among the
five; their units' worst endpoints at 11.111 ns are in
``build/orthite_hdr/final/timing_func_11.111.txt``. At 11.111 ns 14
endpoints fail on the flow's extraction: 9 in the FFT, 4 in the
cross-power products and 1 in the row reader.

6. Open
=======

- ``record`` of the base: made again by the release run.
- Clock insertion is 5.07 ns at ss, 0.58 ns more than R06, for the reasons
  in section 3.
