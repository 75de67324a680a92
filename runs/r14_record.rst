.. ==========================================================================
.. r14_record.rst  Record run of the gated netlist, stopped
.. ==========================================================================

=================================================
R14 Record run of the gated netlist, stopped
=================================================

1. Changes
==========

Release 1.2 gates 640 register bits of the input, transpose, output and
register units (commit ``830f1ea``), builds ``clk_core`` as the regional
tree of run R13 with N = 150, delays early leaves and SRAM clock pins in
three steps, repairs slew on the routed wires, and lets the ECO round keep
the base's 0.100 ns setup margin. The run is ``make signoff
SIGNOFF_FLAGS=--record`` on commit ``c1f4f4d``; it rebuilt both revisions
from synthesis to GDS and views.

A first record attempt on commit ``b2b4d68`` stopped after the base's
sign-off failed ``electrical`` on two items: two pins at 0.594 and
0.558 ns against the 0.5 ns slew limit, on a 1,390 um net that global
routing had read well inside it, and ``apb_paddr[5]`` driving a NOR gate
beside its port buffer after setup repair. Commit ``c1f4f4d`` repairs slew
on the routed wires and gives such loads a port buffer again. On that
layout the ECO round with the 0.030 ns margin of release 1.1 found nothing
to repair (+0.055 ns at 11.111 ns on the flow's extraction), and the
sign-off's ``frozen`` check refuses a revision equal to its base; with the
base's 0.100 ns margin it resizes 8 instances.

2. Verdicts
===========

The base's sign-off ended with::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

The revision's sign-off was stopped before its end, because CI's
placement stage on the same commit stopped on the crossing check: with
the gated netlist, placement split the FFT pipeline across the middle
macro row (96 logic-to-logic inputs of stage 3 driven across it, 30 more
from registers), which review finding R4-1 forbids. Four guide passes in
place of two, and guiding every FFT cell, left 96 to 117 such inputs. The
gated RTL is therefore taken back for this release (commit ``06c12fa``),
and the figures below describe a layout that is not released.

3. Clock tree
=============

The tree of the base on the final database, with the flow's extraction at
ss_100C_1v60, is listed below by level from the pin (mean late arrival at
the level's inputs, 5% derate included).

=====  =====  =====  =======  ========  ========  =======
Level  Cells  Gates  Padding  Area um2  Wire um   Arrival
=====  =====  =====  =======  ========  ========  =======
1          1      0        0      27.5   1,091.9    0.232
2          1      0        0      27.5   1,089.8    0.661
3          2      0        0      42.5   1,392.3    1.094
4          4      0        2      90.1     777.6    1.496
5          6      0        2     140.1   1,910.6    1.800
6         10      0        4     247.7   3,313.1    2.108
7         18      0        5     407.9   3,297.0    2.446
8         31      0       13     640.6   5,219.1    2.725
9         51      3       22     975.9   4,858.0    2.981
10        77     14       35   1,407.6  10,612.3    3.216
11       107     24       46   2,018.2  12,001.8    3.478
12       195     26       74   3,473.3  18,586.3    3.829
13       236     10       40   4,290.4  31,802.3    4.018
14       221      8       48   3,418.3  20,509.0    4.082
15       119      1       18   1,808.0  11,752.8    4.174
16        62      0        8     843.3   4,721.5    4.176
17        14      0        0     173.9     961.8    4.201
18         3      0        0      40.0     308.6    4.260
19         3      3        0      56.3       0.0    4.467
Total  1,161     89      317  20,129.3 134,407.8
=====  =====  =====  =======  ========  ========  =======

The unit gates and their copies stand at levels 9 to 15 (2.98 to
4.17 ns), against 10 to 13 at 3.31 to 4.18 ns in release 1.1, with one or
two levels under each. Registers sit at depth 12 to 19 with a mean late
arrival of 4.469 ns (5.646 ns in release 1.1). The steps delayed 47
leaves after the tree, 70 at global route and 29 leaves and SRAM pins on
the routed wires. The tree has more cells than release 1.1's (1,161
against 737) and 317 padding buffers against 147: the tree builder
balances the 89 gate copies against the free branches by padding. The
picture is ``runs/tree.png`` (release 1.1's is ``runs/tree_1_1.png``).

4. Figures
==========

The sign-off figures of the gated base are given below beside release
1.1's.

==============================================  ==============  ==============
Figure                                          Release 1.1     Gated base, R14
==============================================  ==============  ==============
Setup slack, func, ss (sign-off)                +0.637 ns       +0.622 ns
Hold slack, func and shift, ff (sign-off)       +0.129 ns       +0.061 ns
``clk_core`` insertion, ss / tt / ff            5.45 ns         4.32 / 2.41 /
(sign-off)                                                      1.60 ns
Clock skew, port skew, clock slew (sign-off)    0.378, 0.129    0.361, 0.140,
                                                                109 ps
Power, workload (sign-off, e)                   139.97 mW       142.19 mW
Standard-cell power (sign-off)                  42.23 mW        44.45 mW
Static drop (e)                                 0.52%           0.55%
Synthesized cells, placed cells                 32,464, 46,617  32,043, 47,045
Line and branch coverage                        99.30, 99.07%   99.31, 98.25%
Mutants caught, all and control                 29/30, 16/20    29/30, 16/20
DRC markers, LVS                                0, clean        0, clean
==============================================  ==============  ==============

The gated base's standard cells by kind, from the power tables (mW): tree
buffers 4.82, buffers behind a gate 5.56, padding 3.72, delay buffers
0.51, clock gates 0.41, registers behind a unit gate 12.27, free registers
1.89, SRAM capture registers 0.23, other registers 0.46, logic 13.57,
clock cells on data nets 1.00. Against run R12 the registers take 2.0 mW
less and the tree and gates 4.2 mW more.
