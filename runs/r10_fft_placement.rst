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
repair, and for the last ones the extracted slack after routing. A probe
script, run by hand and not part of the flow, listed for each trial the
worst path into every FFT register group with the half-perimeter of the
longest net on it. Synthesis was at 11.627 ns in
trials 1 to 14 and at 11.111 ns from trial 15 on; every layout stage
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
  ``r10_region_trial.png``: global placement of trial 16 with the region
  on the datapath and its input and output registers; compare
  ``fft_units.png``), so the crossing traffic met at the middle row's central gap,
  where every overflow of trials 1 to 5 lay (x 1,600 to 1,800 um).
* The SRAM capture registers followed their readers: in trial 1 the
  read-data registers of ``u_pix_short_even_b`` stood 800 to 1,045 um from
  their pins. Held at the pins (trials 3, 10), the distance moved onto the
  registers' paths into the row reader and warp stage (940 um, -2.0 ns
  before repair). In 1.0 these registers stand far from the far SRAMs too,
  and repair buffers those nets to +2.2 ns and more.
* With only twiddle8 and stage 5 held (trial 13), stages 1 to 4 moved to
  the upper channel, and the crossing moved to the hop into twiddle8.

No region trial routed, so neither regions nor the capture placement are
in the flow.

4. Synthesis for the revision's period (attempt 2)
==================================================

Synthesis at 11.111 ns, with every layout stage at 11.627 ns, builds the
adders of the butterflies, twiddle multipliers and cross-power products
for the revision. Synthesis then gives 32,474 cells (32,727 at 11.627 ns).

.. list-table::
   :header-rows: 1
   :widths: 8 56 12 12 12

   * - Trial
     - Placement
     - 11.627 ns
     - 11.111 ns
     - Overflow
   * - 15
     - free
     - +0.465
     - -0.051
     - 0
   * - 16
     - regions as in trials 1, 9 and 14, and on the datapath with its
       input and output registers, in one and in two passes
     - ..
     - ..
     - 7,986; 2,405; 14,766; 1,714; 212
   * - 17a
     - free, then the 32 input registers moved to the centre of their
       loads in stage 1, found through the placer's buffers
     - +0.579
     - +0.063
     - 0
   * - 17b
     - free, then every cell of the FFT pipeline that stands beyond a
       macro row from the centre of its loads moved there (40 cells;
       kept)
     - +0.340
     - -0.176
     - 0

Slacks are extracted by the flow at ss_100C_1v60 after routing. In trial
15 the whole FFT pipeline, twiddle8 with both register stages and stage 5
included, lay between the south and middle rows; only the input registers
stood in the upper channel beside their sources, and the worst path at
11.111 ns was the hop from them into stage 1's adders (515 um, -0.051 ns).

Trial 17a moved the input registers to stage 1, but nine stage-1
inverters that the placer had put beside the registers' old place stayed
in the upper channel, so the worst path crossed the middle row twice:
``input_re[1]`` drove 145 fF through two ``buf_12`` up to them and back
(sign-off of the revision +0.051 ns at 11.111 ns, with no ECO change).
The crossing report counted it as a register driving logic through
buffers and inverters.

Trial 17b moves every cell of the FFT pipeline (``load_guides`` in
``flow/settings.tcl``) that stands beyond a macro row from the centre of
its loads, in two passes, so that the nine inverters move first and the
input registers follow. The pipeline's one crossing of the middle row
then lies on the engine's input select and block shift, ahead of the
input registers, where the RTL has no register. Its local paths came out
slower than in 17a (stage 5's butterfly -0.114 ns, the warp's products
-0.176 ns at 11.111 ns): the base's repair stops at 11.627 ns plus its
0.100 ns margin, so what lies between is as synthesis and sizing left it.
ECO round 1 at 11.111 ns resizes 54 cells and the revision then reads
+0.040 ns on the flow's extraction and +0.152 ns in ``signoff --only
slack`` (17a: +0.051 ns). 17b is kept.

A first version of the guide of 17a took the placer's buffers for the
loads and moved the registers only a few um; its incremental reroute left
1 track of overflow, and global route now routes again from scratch once
where the incremental route leaves overflow.

5. Result
=========

Crossing report of trial 17b (``build/orthite_hdr/place/crossings.txt``)::

    fft            7205 cells,    31 data inputs driven from across a macro row
        into logic -> register                31
    row_reader     3987 cells,   580 data inputs driven from across a macro row
        inner logic -> logic                  25
        inner logic -> register                3
        inner register -> logic              289
        inner register -> register             9
        into logic -> logic                  226
        into register -> logic                28
    cross_power   10542 cells,   272 data inputs driven from across a macro row
        into register -> logic               272

The same report on release 1.0's placement stops the flow: two inputs of
the FFT pipeline were driven across a row by logic. The cross-power unit
no longer crosses a row inside itself; the row reader still spans the
middle row, and its worst setup slack at 11.111 ns is +0.260 ns
(extracted by the flow).

Five worst setup paths of ``clk_core`` at global route of trial 17b, on
global-route estimates at ss_100C_1v60, with the half-perimeter of the
longest net on each:

.. list-table::
   :header-rows: 1
   :widths: 14 14 58 14

   * - 11.627 ns
     - 11.111 ns
     - Path
     - Longest net, um
   * - +0.452
     - -0.059
     - ``u_warp_blend.gather_s10[0]`` to ``u_warp_blend.diff_cross[12]``
     - 23
   * - +0.503
     - -0.011
     - ``u_cross_power.c_minus_d_s2[10]`` to ``u_cross_power.k3_part_s3[1][23]``
     - 64
   * - +0.503
     - +0.007
     - ``u_core_reset_sync.sync_stage2`` to ``u_cross_clock_gate.u_icg/GATE``
     - 493
   * - +0.517
     - +0.006
     - ``u_cross_power.c_minus_d_s2[10]`` to ``u_cross_power.k3_part_s3[1][24]``
     - 64
   * - +0.523
     - +0.007
     - ``u_fft.u_twiddle.slice_re[1][1]`` to ``u_fft.u_twiddle.low_re[25]``
     - 54

Worst setup paths at 11.111 ns, extracted by the flow at ss_100C_1v60,
of the routed base and of the revision after ECO round 1 (slack in ns,
longest net on the path in um, half-perimeter):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Path
     - Base
     - Net
     - Revision
     - Net
   * - ``u_warp_blend`` products (``gather_s10`` to ``diff_cross``)
     - -0.176
     - 23
     - +0.086
     - 179
   * - ``u_cross_power.c_minus_d_s2`` / ``c_s2`` to ``k3_part_s3`` / ``k1_part_s3``
     - -0.131
     - 64
     - +0.046
     - 88
   * - ``u_fft.u_stage5`` butterfly (``delay_im[0][0]`` to ``delay_im[0][15]``)
     - -0.114
     - 28
     - +0.119
     - 28
   * - ``u_fft.u_twiddle`` multiplier (to ``slice_re`` / ``low_re``)
     - -0.080
     - 78
     - +0.040
     - 61
   * - ``u_fft.u_twiddle8.operand_im`` to ``low_im[20]``
     - -0.006
     - 25
     - +0.169
     - 21
   * - ``u_fft.input_re[0]`` to ``u_fft.u_stage1.delay_re[0][14]``
     - ..
     - ..
     - +0.217
     - 538

These figures are those of trial 17b as routed in this run. The clock
tree change of run R11 (delay buffers on early register leaves) moved
them; the release's figures are in R11.

The radix-8 twiddle multiplier's worst path, which failed in release 1.0
behind 0.415 ns of inverters and wire over a 444 um net, now spans at most
25 um.

The picture of the placed FFT is ``fft_units.png``
(``make fft-picture``).
