.. ==========================================================================
.. r10_fft_placement.rst  Placement of the FFT along its data flow
.. ==========================================================================

===================================================
R10 Placement of the FFT along its data flow
===================================================

1. Cause
========

In release 1.0 the radix-8 twiddle multiplier ``u_fft.u_twiddle8``
straddled the middle macro row: its operand registers stood between the
south and middle rows with stages 1 to 4, and its product, bypass and
output registers between the middle and top rows with stage 5. The
revision's worst path (R08, R09) ran from ``operand_re[0]`` across the row
into 14 full adders. Read on R09's layout of the revision with the flow's
extraction at ss_100C_1v60 and 11.111 ns: slack -0.182 ns (sign-off
-0.109 ns); after the register's clock-to-output (arrival 6.114 ns) an
``inv_16``/``inv_12`` pair carried the bit over nets of 344 um and 444 um
(half-perimeter) and reached the adders at 6.529 ns, 0.415 ns later.

The other endpoints that fail at 11.111 ns in R07 were read the same way
(``flow/crossings.tcl`` on the placed 1.0 base): the FFT pipeline had 2
inputs driven across a row by logic, the cross-power unit had 128 and the
row reader 105 logic-to-logic inputs across a row.

2. Method
=========

Every trial below was judged at global route: the worst setup slack at
11.627 ns on global-route estimates before repair, the overflow after
repair, and for the last ones the extracted slack after routing. The probe
of each trial listed the worst path into every FFT register group with the
half-perimeter of the longest net on it. Synthesis was at 11.627 ns in
trials 1 to 13 and at 11.111 ns from trial 14 on; every layout stage
timed 11.627 ns.

3. Trials with placement regions (attempt 1)
============================================

Regions were made with ``odb::dbRegion_create`` and ``dbGroup_create``
in the global placement script, with the cells found by name.

.. list-table::
   :header-rows: 1
   :widths: 6 54 14 26

   * - Trial
     - Region and settings
     - Before repair, ns
     - Overflow after repair, tracks
   * - 1
     - all of ``u_fft``, channel between south and middle rows
     - -2.841
     - 1,756
   * - 2
     - as 1, and strips 40 um deep beside each SRAM's pin edge for its capture registers
     - -5.476
     - 13,863
   * - 3
     - as 1, capture registers fixed at their SRAM pins in global placement only
     - -3.648
     - 7,256
   * - 4
     - all of ``u_fft``, channel between middle and top rows, capture registers at their pins
     - ..
     - first route: 1,544 (271%)
   * - 5
     - as 1 and as 4, with no resizing kept from global placement
     - -1.818
     - 14,023; first route failed
   * - 6
     - stages and twiddles only, lower channel, no resizing kept
     - ..
     - placement stopped: a repair buffer beside ``u_transpose_0`` cut off from VDD (PSM-0069)
   * - 7
     - stages and twiddles, lower channel, capture registers at their pins
     - -0.976
     - 268
   * - 8
     - as 7, placement density 0.45
     - -0.873
     - 3,648
   * - 9
     - as 7, routability-driven
     - -1.128
     - 456
   * - 10
     - as 9, capture registers held (FIRM) to the end
     - -2.035
     - 4
   * - 11
     - as 10 without routability
     - -1.368
     - 9,264
   * - 12
     - stages and twiddles, routability-driven, capture registers free
     - -1.444
     - 919
   * - 13
     - twiddle8 and stage 5 only, lower channel
     - -0.299
     - 9
   * - 14
     - two-pass (free placement, then region and incremental placement): datapath; all of ``u_fft``; twiddle8 and stage 5
     - -2.165 (third)
     - first route failed (295%, 272%); 329

Causes, read from the placement pictures and the paths:

* This placer keeps a region closed to all other cells during global
  placement, though the region is of the inclusive kind. The row reader,
  peak and transpose cells that the free placement puts in the lower
  channel were pushed into the upper channel (picture
  ``r10_region_trial.png``, trial 17's region on the free placement of
  trial 15), so the crossing traffic met at the middle row's central gap,
  where every overflow of trials 1 to 5 lay (x 1,600 to 1,800 um).
* The SRAM capture registers followed their readers: in trial 1 the
  read-data registers of ``u_pix_short_even_b`` stood 800 to 1,045 um from
  their pins. Held at the pins (trials 3, 10), the distance moved onto the
  registers' paths into the row reader and warp stage (940 um, -2.0 ns
  before repair). In 1.0 these registers stand far from the far SRAMs too,
  and repair buffers those nets to +2.2 ns and more.
* With only twiddle8 and stage 5 held (trial 13), stages 1 to 4 moved to
  the upper channel, and the crossing moved to the hop into twiddle8.

No region trial routed, so regions were dropped. The region of trial 15
and the capture placement are not in the flow.

4. Synthesis for the revision's period (attempt 2)
==================================================

Synthesis at 11.111 ns, with every layout stage at 11.627 ns, builds the
adders of the butterflies, twiddle multipliers and cross-power products
for the revision. Synthesis then gives 32,474 cells (32,727 at 11.627 ns).

=====  ===============================================  =========  =========  ========
Trial  Placement                                        11.627 ns  11.111 ns  Overflow
=====  ===============================================  =========  =========  ========
15     free                                             +0.465     -0.051     0
16     regions as in trials 1, 9, 14, and datapath      ..         ..         7,986;
       with input and output registers, single and                            2,405;
       two-pass                                                               14,766;
                                                                              1,714; 212
17     free, FFT input registers moved to the centre    +0.579     +0.063     0
       of their loads after global placement (kept)
=====  ===============================================  =========  =========  ========

Slacks are extracted by the flow at ss_100C_1v60 after routing. In trial
15 the whole FFT pipeline, twiddle8 with both register stages and stage 5
included, lay between the south and middle rows; only the input registers
stood in the upper channel beside their sources, and the worst path at
11.111 ns was the hop from them into stage 1's adders (515 um, -0.051 ns).

Trial 17 moves the 32 input registers, after global placement, to the
centre of the loads that they drive in stage 1, found through the
placer's buffers (``load_guides`` in ``flow/settings.tcl``). The one
crossing of the middle row in the FFT pipeline then lies on the engine's
input select and block shift, ahead of the registers, where the RTL has no
register; its worst slack at 11.111 ns is +0.672 ns. A first version of
the guide took the placer's buffers for the loads and moved the registers
only a few um; its reroute left 1 track of overflow, and global route now
routes again from scratch once where the incremental route leaves
overflow.

5. Result
=========

Crossing report of trial 17 (``build/orthite_hdr/place/crossings.txt``)::

    fft            7205 cells,    41 data inputs driven from across a macro row
        inner register -> logic                9
        into logic -> register                32
    row_reader     3987 cells,   580 data inputs driven from across a macro row
        inner logic -> logic                  25
        inner logic -> register                3
        inner register -> logic              290
        inner register -> register             9
        into logic -> logic                  225
        into register -> logic                28
    cross_power   10542 cells,   272 data inputs driven from across a macro row
        into register -> logic               272

The same report on release 1.0's placement stops the flow: two inputs of
the FFT pipeline were driven across a row by logic. The cross-power unit
no longer crosses a row inside itself; the row reader still spans the
middle row, and its worst setup slack at 11.111 ns is +0.260 ns
(extracted by the flow).

Worst paths of the base at 11.111 ns after routing (flow extraction):

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Slack, ns
     - Path
     - Longest net, um
   * - +0.063
     - ``u_fft.input_re[1]`` to ``u_fft.u_stage1.delay_re[0][14]``
     - 563
   * - +0.140
     - ``u_fft.u_stage4.out_re[0]`` to ``u_fft.u_twiddle8.operand_im[15]``
     - 23
   * - +0.181
     - ``u_fft.u_twiddle8.operand_im[0]`` to ``u_fft.u_twiddle8.low_im[20]``
     - 20
   * - +0.238
     - ``u_cross_power.c_s2[2]`` to ``u_cross_power.k1_part_s3[0][23]``
     - 74
   * - +0.260
     - ``u_row_reader.weight_clip[2]`` to ``u_row_reader.real_low[19]``
     - 64

The twiddle multiplier's worst path, which failed in 1.0 with 444 um
after 0.415 ns of inverters and wire, now has 20 um as its longest net and
+0.181 ns. The picture of the placed FFT is ``fft_units.png``
(``make fft-picture``).
