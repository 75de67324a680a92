.. ==========================================================================
.. r27_fault_layouts.rst  Layout trials on the mended RTL
.. ==========================================================================

===================================
R27 Layout trials on the mended RTL
===================================

1. Cause
========

The mends of R26 change the netlist in ``orthite_input``,
``orthite_transpose`` and ``orthite_regs`` only, but synthesis, which is
timing-driven across unit borders, gave the FFT 7,935 cells against
7,725 in release 1.4, and the whole netlist 32,602 against 32,474. The
five layouts were therefore laid out anew from the floorplan on, and every
trial below was judged at global route or on the routed layout of the
flow, at 4 threads. Release 1.4 rebuilt on this machine gave its routed
DEF byte for byte (SHA-256 ``d3ce927d``), so the flow itself was
unchanged.

2. Block
========

The block's trials are given in the following table. Setup is the flow's
extracted slack at 11.627 / 11.111 ns, the revision's after its round,
and insertion the flow's mean register arrival at ss.

=====  =========================================  ========  ==========  ===================  ==========  ==================
Trial  Plan                                       Overflow  FFT inputs  Setup base / rev.    Insertion   Result
                                                                        (ns)                 (ns)
=====  =========================================  ========  ==========  ===================  ==========  ==================
B0     release 1.4's settings                     1         ..          ..                   ..          overflow below
                                                                                                         ``u_transpose_1``
B1     gap mouths of 20 um                        0         ..          +0.149 / -0.038      ..          rounds 1 and 2
B2     B1, keep-outs 120 x 50 um on every row     0         ..          +0.650 / +0.134      ..          round kept nothing
B3     B1, keep-outs on row 2 only                0         105         +0.214 / +0.151      ..          crossing check
B4     B3, stronger port and next-state drivers   0         ..          +0.662 / +0.146      ..          round kept nothing
       for stepping B                                                                                    at 0.150 ns
B5     B4, FFT held to channel 1 through the      38 to     0           ..                   ..          overflow
       flow (whole channel or upper part)         2,737
B6     B4, FFT held to channel 1 west of 2,000    0         0           +0.459 / +0.073      4.053,      spread over
       um, 90 um below row 2, for global                                                     spread      0.300 ns
       placement alone                                                                       0.303
B7     B6, early-leaf limits 0.130 / 0.100 ns     0         0           +0.432 / +0.093      3.996,      kept
                                                                                             spread
                                                                                             0.250
=====  =========================================  ========  ==========  ===================  ==========  ==================

B0's overflow lay in the band below ``u_transpose_1``'s west corner,
where port 0's address pins leave the macro, at 117% of what the router
can fill; gap mouths took it to 109%. The keep-outs of B2 cleared the
congestion and gained 0.37 ns of setup, but the base then met 11.111 ns by
itself and the 90 MHz round found nothing to repair, so the revision would
have equalled its base, which sign-off's ``frozen`` refuses. Every B
trial up to B4 split the FFT's first four stages between channels 1 and 2,
and the placement stage's crossing check stopped on 53 to 121 inputs
(B3: 105). Holding the pipeline to channel 1 through the whole flow
crowded row 2's port-0 pins or spoiled the tree and the round; holding it
for global placement alone (B6) passed the check and routed.

Stepping B's patch loads the buffered APB address nets, the next-state
nets of the registers it changes and the outputs of ``diff_long``. On B3
and B4 the patch took a ``clkbuf_1`` port buffer to 0.62 ns of slew, an
``a21oi_1`` to 0.51 ns and an ``sdfxtp_1`` to 0.55 ns against the
metal ECO's 0.45 ns, and its repeater chain walked away from a load when
the inverters nearby were taken. The base now gives those drivers drive 4,
and the metal ECO takes a spare ``nand2_2`` as an inverter where it must,
requires each repeater to come nearer the load, and weighs ``nor2_2``
outputs twice. On B7 the patch uses 12 repeaters and no rerouted pin
reads over 0.45 ns.

At the 0.150 ns setup margin the round kept no change on B4 to B7's
bases; at 0.250 ns it resizes 33 cells on B6 and 111 on B7.

3. Compact
==========

The compact's trials are given in the following table.

=====  =========================================  ========  ==========  ===================  ==========  ==================
Trial  Plan                                       Overflow  FFT inputs  Setup base / rev.    Insertion   Result
                                                                        (ns)                 (ns)
=====  =========================================  ========  ==========  ===================  ==========  ==================
C0     release 1.4's settings                     1         ..          ..                   ..          overflow at
                                                                                                         ``u_spectra_1``
C1     keep-outs 120 x 50 / 80 x 40 um, every     3,298 /   ..          ..                   ..          overflow
       row                                        3,252
C2     keep-outs 120 x 50 um on row 3             1         ..          ..                   ..          overflow
C3     keep-outs 60 x 30 um on row 3              0         59          +0.506 / +0.113      4.063       kept
C4     no keep-outs, met2 cut 0.15                0         53          +0.180 / -0.127      3.979       round short
C5     C3, early-leaf limits 0.130 / 0.100 ns     ..        59          ..                   4.035,      spread over
                                                                                             spread      0.300 ns
                                                                                             0.302
C6     C3, FFT held to channel 1 (eight           0         0 to 39     -0.676 to +0.480 /   4.31 to     tree, round or
       extents)                                                         -1.999 to +0.028     5.52        slew
=====  =========================================  ========  ==========  ===================  ==========  ==================

C0 failed as R23's first trial did, at ``u_spectra_1``'s south-east
corner, where cross-power logic packs against the address pins of port 1.
Keep-outs on rows 1 and 2 pushed logic into the 60 um gaps' mouths. The
channel trials of C6 gave trees of 4.31 to 5.52 ns, and the one whose
round closed (west of 2,100 um, 50 um clear of row 2) read 0.5057 ns of
slew at sign-off against the 0.5 ns limit. C3 is kept. Its FFT is split across row 2, and the
placement stage's crossing check counts 59 inputs there; that check is
not part of the compact's build or sign-off, and the split stays open.

4. Not reached
==============

Both bases miss the insertion target of 4.0 ns on the flow's extraction
already (block 3.996 ns mean, sign-off's figure lies some 0.1 ns above;
compact 4.063 ns). No trial held insertion, spread, routing and the round
together. The figures of sign-off are those of run R28.
