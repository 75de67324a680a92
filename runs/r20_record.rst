.. ==========================================================================
.. r20_record.rst  Record run of the 1.3 layouts with spares and stepping B
.. ==========================================================================

==============================================================
R20 Record run of the 1.3 layouts: spare cells and stepping B
==============================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on the working checkout of
commit ``d2d0c6e``: the base with 366 spare groups, the 90 MHz revision
made by ECO round 1 on it, and stepping B made by the metal-only ECO on
it. Every stage from the floorplan on was built again, since the flow's
settings changed; synthesis's netlist is release 1.2's. The three layouts
went to GDS and views, and the whole sign-off and the own checks ran on
each. The figures were written to ``runs/signoff.csv``. The ``--release``
run from a clean checkout has not been made, so nothing here is released.

2. Verdicts
===========

::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    SIGNOFF PASS orthite_hdr_eco: 30 passed; not applicable: rebuilt, levels,
    faults, record

    SIGNOFF PASS orthite_hdr_fix: 30 passed; not applicable: rebuilt, levels,
    faults, record

Every own check passed on the three layouts: scan shift through the nine
chains, the four-state check, the clock spread (section 7), targets, the
spare groups (366 full groups, every register within 88.3 um of one), the
grid and macros of both ECO layouts against the base, stepping B's
front-end layers against the base's GDS (nwell, diffusion, tap, both
implants, poly, licon and npc identical, li1 identical too), stepping B's
rerouted nets (``PASS: 99 nets rerouted as the ECO touched them, none of
them a clock net``) and the release targets (insertion 3.964 ns, met;
standard-cell power pending). In the run itself stepping B's scan, x-check,
clock and target checks wrote their results outside the build folder,
because make read the folder's name before it was set, so its summary
called the three stepping B items FAILED; the folder was corrected in
``flow/signoff.mk`` and the four checks run again on the same layout, all
passing, and the folder the run had written was removed.

3. Spare plan
=============

The spare groups were judged at placement and at the tree. Every trial
below started from the same global placement and scan chains; the tree
builder's latency is its own estimate at the tree stage, and the flow's
figures are those of the final layout on the slow extraction.

=====  =====================================  =======  ======  ===============  ==========================
Trial  Plan                                   Groups   Cells   Builder levels,  Flow: insertion mean,
                                                               latency ns       spread, setup at 11.627
=====  =====================================  =======  ======  ===============  ==========================
T0     no spares (the layout of R19)          0        0       15, 3.90-4.28    ..
T1     140 x 216.2 um, 15 cells a group       140      2,100   22, 5.29-5.65    5.47, 0.336 ns, +0.122 ns
T2     T1 with a pitch of 216.0 um across     140      2,100   15, 3.93-4.36    ..
T3     T1 with 25 um of macro keep-out        ..       ..      15, 3.97-4.44    ..
T4     140 x 216.2 um, 22 cells               140      3,080   15, 3.93-4.44    3.98, 0.230 ns, +0.204 ns
T5     100 x 108.1 um, 13 cells               366      4,758   15, 3.92-4.36    3.94, 0.296 ns, +0.300 ns
T6     100 x 108.1 um, 17 cells (kept)        366      6,222   16, 3.99-4.32    3.84, 0.251 ns, +0.574 ns
=====  =====================================  =======  ======  ===============  ==========================

T1 shows how far the tree can move with the placement: 22 levels and
5.47 ns, where T2 and T3, which differ from it by a few microns, give 15
levels as T0 does. No trial changed the tree's settings. The pitch came
from the ECO (section 4), not from the tree: the groups of T1 and T4
stand too far from the logic for the weak nets that a change reads. Every
trial placed the FFT pipeline in channel 1, as the placement stage's
crossing check requires.

4. Metal ECO trials
===================

The ECO was judged on the flow's extraction of each base and, once, by
sign-off's electrical and slack checks.

=====  ===============================================  ========  ======  ===================================
Trial  ECO                                              Spares    Nets    Result
=====  ===============================================  ========  ======  ===================================
E1     patch mapped by synthesis, on ``diff_sat``'s D   24        71      setup -6.540 ns: an ``a21boi_0``
       pins, each gate on the spare nearest the mean                      drove 0.133 pF to a spare 188 um
       place of its pins (T1 base)                                        away (7.08 ns of slew); 70 slew
                                                                          misses
E2     change on ``horizontal_sat``, registers'         24        64      setup +2.8 ns or more at the
       outputs as inputs, wire weighted on base nets                      changed registers; 19 slew misses,
       (T4 base)
                                                                          the ID read's 1,000 um run among
                                                                          them
E3     repeaters on long patch nets (T5 base)           28        77      34 slew misses: the clipped flag
                                                                          fanned out over five groups
E4     patch mapped by hand onto the mix, repeaters     49        99      no miss at 0.5 ns on the flow;
       of 150 and 100 um, APB inputs read from their                      sign-off's electrical found 3 pins
       buffer trees (T6 base)                                             at 0.5002 ns
E5     E4, pins of rerouted nets held to 0.45 ns,       49        99      kept (this run)
       4-input ANDs beside the ``diff_long``
       registers, register outputs read from their
       own nets, drive-weighted wire
=====  ===============================================  ========  ======  ===================================

The spare cells used in this run are listed below with their distance
from the logic that they join (the mean place of the pins that they
reach, for a repeater its step from the one before), from
``build/orthite_hdr_fix/metal/spares_used.txt``::

    gate                   kind     spare                   from (um)
    u_long_north           and4_2   spare_g050_and4_2_0          78.2
    u_long_south           and4_2   spare_g016_and4_2_0          91.7
    u_addr_low             or4_2    spare_g000_or4_2_0           37.6
    u_addr_mid             or3_2    spare_g000_or3_2_0           20.8
    u_long_39              nand2_2  spare_g050_nand2_2_0         68.5
    u_long_1011            nand2_2  spare_g016_nand2_2_1         33.7
    u_sat_b4               or3_2    spare_g048_or3_2_0           58.0
    u_addr_78              nor2_2   spare_g000_nor2_2_1          10.7
    u_addr_910             nor2_2   spare_g000_nor2_2_0          19.5
    u_rdata_b1             or3_2    spare_g011_or3_2_0          280.0
    u_sat_n0               inv_2    spare_g048_inv_2_2           16.6
    u_sat_n1               inv_2    spare_g048_inv_2_1            7.2
    u_sat_n2               inv_2    spare_g014_inv_2_2           21.6
    u_sat_n3               inv_2    spare_g014_inv_2_0           20.7
    u_sat_b0               nor2_2   spare_g048_nor2_2_1          55.1
    u_sat_b1               nor2_2   spare_g048_nor2_2_0          59.4
    u_sat_b2               nor2_2   spare_g014_nor2_2_0          48.6
    u_sat_b3               nor2_2   spare_g014_nor2_2_1          54.5
    u_addr_6               inv_2    spare_g000_inv_2_2           35.0
    u_addr_11              inv_2    spare_g000_inv_2_0           34.4
    u_select               inv_2    spare_g000_inv_2_3           45.3
    u_rdata_n0             inv_2    spare_g011_inv_2_2           31.2
    u_rdata_b0             nor2_2   spare_g011_nor2_2_0         265.7
    u_long_rest            nor2_2   spare_g016_nor2_2_0         101.0
    u_clipped              and3_2   spare_g014_and3_2_0         129.9
    u_addr_6_11            nand2_2  spare_g000_nand2_2_1         38.9
    u_other                or4_2    spare_g001_or4_2_0           84.7
    u_read_early           inv_2    spare_g001_inv_2_2            1.7
    u_read_id              and3_2   spare_g001_and3_2_0         367.3
    long_north_repeater1   inv_2    spare_g016_inv_2_2          102.2
    long_north_repeater2   inv_2    spare_g015_inv_2_2           99.8
    long_south_repeater1   inv_2    spare_g015_inv_2_0          108.2
    long_south_repeater2   inv_2    spare_g014_inv_2_3          105.3
    long_rest_repeater1    inv_2    spare_g016_inv_2_0            2.7
    long_rest_repeater2    inv_2    spare_g015_inv_2_1           98.4
    addr_78_n_repeater1    inv_2    spare_g001_inv_2_1           95.7
    addr_78_n_repeater2    inv_2    spare_g001_inv_2_3            6.8
    addr_910_n_repeater1   inv_2    spare_g000_inv_2_1            4.1
    addr_910_n_repeater2   inv_2    spare_g001_inv_2_0           98.9
    read_id_repeater1      inv_2    spare_g002_inv_2_1          106.0
    read_id_repeater2      inv_2    spare_g003_inv_2_1          102.5
    read_id_repeater3      inv_2    spare_g004_inv_2_2          100.3
    read_id_repeater4      inv_2    spare_g005_inv_2_1           99.8
    read_id_repeater5      inv_2    spare_g006_inv_2_1          100.3
    read_id_repeater6      inv_2    spare_g007_inv_2_2           99.8
    read_id_repeater7      inv_2    spare_g008_inv_2_1           99.8
    read_id_repeater8      inv_2    spare_g009_inv_2_2          100.3
    read_id_repeater9      inv_2    spare_g010_inv_2_3          103.9
    read_id_repeater10     inv_2    spare_g011_inv_2_0           99.8

Slack at the changed registers before and after, on the flow's extraction
(``make fix-endpoints``)::

    Base
    endpoint                                       setup slow    hold fast
    u_warp_blend.horizontal_sat[0]$_DFF_P_/D           10.028        0.177
    u_warp_blend.horizontal_sat[1]$_DFF_P_/D           10.027        0.228
    u_warp_blend.horizontal_sat[2]$_DFF_P_/D            9.927        0.202
    u_warp_blend.horizontal_sat[3]$_DFF_P_/D           10.073        0.159
    u_warp_blend.horizontal_sat[4]$_DFF_P_/D           10.155        0.202
    u_regs.apb_prdata[0]$_DFF_P_/D                      4.031        0.398
    u_regs.apb_prdata[1]$_DFF_P_/D                      3.931        0.462
    
    Stepping B
    endpoint                                       setup slow    hold fast
    u_warp_blend.horizontal_sat[0]$_DFF_P_/D            7.771        0.276
    u_warp_blend.horizontal_sat[1]$_DFF_P_/D            7.783        0.316
    u_warp_blend.horizontal_sat[2]$_DFF_P_/D            7.822        0.316
    u_warp_blend.horizontal_sat[3]$_DFF_P_/D            7.814        0.277
    u_warp_blend.horizontal_sat[4]$_DFF_P_/D            7.017        0.330
    u_regs.apb_prdata[0]$_DFF_P_/D                      2.390        0.566
    u_regs.apb_prdata[1]$_DFF_P_/D                      2.337        0.565

Sign-off's ``frozen`` check of stepping B found no cell added, removed,
moved or resized and 99 nets rerouted, the count of the touched nets; no
``clk_core`` or ``clk_apb`` net is among them. Setup at 11.627 ns and hold
are those of the base (+0.607 and +0.069 ns), and standard-cell power is
44.69 mW against the base's 44.68 mW. ``equiv`` proved the layout equal
to the synthesized patched RTL (33,180 cells).

5. 90 MHz revision
==================

The base meets 11.111 ns by +0.058 ns on the flow's extraction. At the
round's 0.100 ns margin the repair tried ten resized cells for
+0.048 ns, judged them not worth their area and kept none, and rounds 2
and 3, and round 2 with area priced five times lower, kept none either;
the revision was the base itself, which sign-off's ``frozen`` check
refuses::

    ERROR frozen       0 of 1 items passed, 28 s
            error run: frozen.start is the final layout itself

Sizing of the whole design instead resized 2,461 cells and added 2,010
buffers, far over the 5% limit. At a 0.150 ns margin round 1 keeps the
ten cells (0.019% of 52,808 instances) and the flow reads +0.108 ns.

The revision's sign-off read +0.138 ns of setup at 11.111 ns and
+0.069 ns of hold, with ``cells_resized`` 10 and 39 nets rerouted; its
standard-cell power is 46.72 mW.

6. Not checked
==============

- No ``--release`` run was made; the figures are those of this record.
- The base's trials T2 and T3 were taken to the tree only; T0 is R19's
  layout.
- The directed tests of stepping B do not test every upper bit of the
  4095 compare on its own, nor an ID read with the write strobe high
  (design review, R6-9); ``equiv`` covers the function.
- The slew margin of 0.45 ns covers the rerouted nets only; the base's
  nets keep the flow's own 15% margin.

7. Clock tree
=============

The 1.3 base's ``clk_core`` tree, by the own clock check on the extracted
layout, is given in the following table; the revision and stepping B
read the same within 2 ps.

==============  ========  ========  ========  ========
Corner          least ns  mean ns   most ns   spread ns
==============  ========  ========  ========  ========
ss_100C_1v60    3.771     3.850     4.016     0.245
tt_025C_1v80    2.084     2.140     2.223     0.139
ff_n40C_1v95    1.383     1.424     1.482     0.099
==============  ========  ========  ========  ========

Sign-off's insertion (``clock_latency_ns``) is 3.964 ns at ss, under the
4.0 ns target, and its skew 0.314 ns; the tree builder made 16 levels.
