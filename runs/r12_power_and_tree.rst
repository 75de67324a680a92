.. ==========================================================================
.. r12_power_and_tree.rst  Workload power and clock tree of release 1.1
.. ==========================================================================

=================================================
R12 Workload power and clock tree of release 1.1
=================================================

1. Method
=========

Release 1.1 (commit ``eb3768d``) was rebuilt from a clean build folder. Its
routed base reads +0.504 ns of setup slack at 11.627 ns on the flow's
extraction, as in R11, and its clock report matches R11's. The sign-off's
power check ran on it alone (``signoff run signoff/orthite_hdr.toml
--only power``), with the workload at 11.627 ns and the typical corner.
``scripts/power_table.py`` sums the check's table of instances by kind of
cell and by unit, with the tree cells and sinks that ``flow/tree_report.tcl``
reads from the final database (``make tree-report``). The script stops if
the sum differs from the check's total by more than 0.1 mW, and was seen
to stop on a report of another layout and on a cut table.

2. Power
========

The check reports 139.97 mW, as in R11. Of this, the SRAMs take 97.74 mW:
47.74 mW from their Liberty view and the estimate of 5 mW per SRAM. The
standard cells take 42.23 mW, split as follows (mW).

==================================  =======  ========  =========  =======
Kind                                  cells  internal  switching    total
==================================  =======  ========  =========  =======
Tree buffers, ungated                   224     1.722      2.619    4.342
Tree buffers behind a gate              288     2.059      2.924    4.983
Tree padding (fanout 1)                 147     0.837      0.443    1.279
Tree delay buffers                        9     0.022      0.013    0.035
Clock gates                              69     0.193      0.035    0.228
Clock cells on data nets              1,774     0.341      0.781    1.123
Registers behind a unit gate          5,121    10.572      1.368   11.941
Free registers                        1,080     4.114      0.136    4.250
SRAM capture registers                  416     0.199      0.031    0.230
Other registers (clk_apb)               318     0.410      0.003    0.413
Logic                                37,150     4.195      9.213   13.408
Standard cells                                 24.664     17.567   42.231
==================================  =======  ========  =========  =======

Leakage is 0.2 uW at the typical corner. The check's own groups read
11.10 mW of clock, 16.82 mW of sequential and 14.31 mW of combinational
power. By unit, the FFT takes 12.13 mW (8.22 mW in its registers), the
buffers that layout adds on data nets 8.28 mW (3.12 mW of them on nets out
of the FFT), and the cross-power unit 2.77 mW.

The unit clock gates are open for the following share of the workload's
clock edges (the check's activity of each gate's output).

=======================  =========  ===========
Gate                     registers  open
=======================  =========  ===========
``u_engine_clock_gate``      1,740  96%
``u_row_clock_gate``           620  33%
``u_peak_clock_gate``          385  25%
``u_cross_clock_gate``       1,337  23%
``u_warp_clock_gate``        1,039  23%
=======================  =========  ===========

The FFT pipeline thus runs on nearly every edge, and its delay lines
(stage 1 to 4, 1,920 bits, 4.3 mW) move data on each of them: their
outputs change on 37% to 44% of cycles. The 1,080 free registers, by
contrast, change on 0% to 22% of cycles, most of them on under 3%, while
each costs about 3.9 uW of clock power. ``u_transpose``, ``u_input``,
``u_regs`` and ``u_output`` hold 1,000 of them.

3. Clock tree
=============

The tree of ``clk_core`` on the final database, with the flow's
extraction at ss_100C_1v60, is listed below by level from the pin. The
arrival is the mean late arrival at the level's inputs, 5% derate
included.

=====  =====  =====  =======  ========  ========  =======
Level  Cells  Gates  Padding  Area um2  Wire um   Arrival
=====  =====  =====  =======  ========  ========  =======
1          1      0        0      25.0     677.3    0.118
2          1      0        1      25.0   1,132.8    0.480
3          1      0        0      25.0     843.6    0.922
4          2      0        1      50.0     371.7    1.407
5          3      0        0      63.8   2,412.0    1.759
6          7      0        7     140.1   2,333.4    2.153
7          7      0        6     105.1     706.8    2.534
8          8      0        5     115.1     837.1    2.821
9         10      0        6     165.2   2,676.0    3.093
10        14      1       11     193.9   1,626.2    3.411
11        16      2       10     251.5   2,569.0    3.684
12        21      0       15     340.3   5,214.3    3.959
13        30      2       15     455.4   5,069.8    4.297
14        55      0       16   1,081.0  14,506.9    4.711
15       215      8       18   4,683.2  40,087.8    5.165
16       160     17       12   3,085.5  26,124.3    5.258
17       142     34       16   1,669.1   8,414.9    5.272
18        37      5        4     446.7   2,465.7    5.327
19         6      0        4      75.1     631.6    5.359
20         1      0        0       7.5      71.6    5.426
Total    737     69      147  13,003.7 118,857.6
=====  =====  =====  =======  ========  ========  =======

Three ``clkbuf_16`` stages carry the clock from the pin to the middle of
the core (1.40 ns shared by every register). The unit gates stand at
levels 10 to 13 (3.31 to 4.18 ns), each with a tree of its own of 1.5 to
2.3 ns under it, and the free branches are padded to match: levels 6 to
14 are mostly fanout-1 buffers. Registers sit at depth 15 to 20, with a
mean late arrival of 5.646 ns. At every level a ``clkbuf_16`` takes 0.42 to
0.58 ns at ss, mostly its own delay: the kit's Liberty gives it 0.40 ns
into 0.1 pF and 0.50 ns into 0.2 pF.

4. Insertion of the released layout
===================================

The sign-off gives ``clock_latency_ns`` = 5.45 at ss_100C_1v60 (R11). The
flow's clock report on the same layout (mean of early and late arrival at
the ``clk_core`` registers, no derate) reads 5.378 ns at ss_100C_1v60 and
2.002 ns at ff_n40C_1v95, with a register spread of 0.274 ns and 0.129 ns.
