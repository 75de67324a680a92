.. ==========================================================================
.. r24_compact_record.rst  Record run of the compact layouts
.. ==========================================================================

=====================================
R24 Record run of the compact layouts
=====================================

1. Run
======

The compact base of run R23 and its 90 MHz revision were signed off with
``--record`` on the working checkout of commit ``d293e2c``, the two runs
side by side at four threads each, from 16:44 to 17:43 (UTC). The three
layouts of release 1.3 were not run again here: their routed DEFs, rebuilt
in this session, have the SHA-256 of runs R20 and R21, so their rows of
``runs/signoff.csv`` stay those of R20. The verdicts were::

    SIGNOFF PASS orthite_hdr_compact: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

    SIGNOFF PASS orthite_hdr_compact_eco: 30 passed; not applicable: rebuilt,
    levels, faults, record

2. Two faults found on the way
==============================

The first record attempt, on the layouts of commit ``8411ed6``, was
stopped after sign-off's ``electrical`` check failed the compact revision
with "1 ports meet logic with no buffer or pad between: apb_penable". The
compact base had the same fault: the repair after the clock tree had
removed the port's buffer, and the global-route step, which buffers a
port again where setup repair hangs logic beside its buffer, skipped a
port with no buffer left. It now buffers such a port too, counts a port
buffer that hold repair made a delay buffer as a buffer, and leaves
registers on a port's net alone. The compact base got two port buffers
(``apb_penable``, and ``apb_psel`` beside its buffer); the block's routed
DEFs came out unchanged (``d3ce927d...`` and ``a4610009...``).

Before that, the round at the block's 0.150 ns margin changed nothing on
the compact base, and sign-off's ``frozen`` check refused the revision
("frozen.start is the final layout itself", a ``--only frozen`` run). The
compact settings give the round 0.350 ns (``eco/README.rst``, section 6).
On this base, which meets 11.111 ns by +0.273 ns on the flow's extraction
and by +0.389 ns at sign-off on the build before the port-buffer repair,
the round resizes 14 of 51,324 instances (0.027%) to +0.348 ns.

3. Figures
==========

The sign-off figures are given in the following table beside those of the
release 1.3 layouts (run R20). Standard-cell power is ``power_mw`` less
``macro_power_mw``.

===============================  ==========  ==========  ==========  ==========
Figure                           1.3 step B  1.3 rev.    Compact     Compact
                                 (86 MHz)    (90 MHz)    base        revision
===============================  ==========  ==========  ==========  ==========
Setup slack, ss (ns)             +0.607      +0.138      +0.904      +0.448
Hold slack, ff (ns)              +0.069      +0.069      +0.085      +0.085
``clk_core`` insertion, ss (ns)  3.964       3.964       3.969       3.969
Power, workload (mW)             142.42      146.67      141.43      145.63
Standard-cell power (mW)         44.69       46.72       43.69       45.69
Static drop (%)                  ..          ..          0.50        0.51
Die area (um2)                   7,275,638   7,275,638   6,085,100   6,085,100
Cell area (um2)                  528,783     528,795     514,073     514,116
Wire length (um)                 ..          2,527,370   2,413,442   2,413,543
DRC markers, LVS                 0, clean    0, clean    0, clean    0, clean
Mutants, all and control         29/30,      same RTL    29/30,      29/30,
                                 16/20                   16/20       16/20
===============================  ==========  ==========  ==========  ==========

The compact base's standard cells take 43.69 mW against its limit of
45.1 mW (1.3 stepping B's 44.69 mW plus 1%). By kind, the clock tree's
buffers, gates and padding take 13.18 mW (13.11 mW in the 1.3 base), the
registers 16.81 mW and the logic 12.84 mW (13.06 mW), and the repair
buffers on data nets 7.45 mW against 8.52 mW (``power_table.py`` on the
run's instances, with the tree cells of the compact layout). The shorter
wires of the smaller die save on the data nets, and the tree costs about
the same. The compact revision's 45.69 mW lies 1.03 mW under the 1.3
revision's 46.72 mW.

The breakdown by kind of cell and by unit is given in the following
table for the compact base and the 1.3 base, from ``make power-tables``
of the release run R25 (both layouts as in R24 and R20). The unit rows
add up the clock, register and logic power of each unit's own cells;
the tree's cells count under clock tree and the repair buffers on data
nets under layout buffers.

===================================  ============  ============
Kind or unit                         1.3 base      Compact base
===================================  ============  ============
Clock tree buffers, padding, gates   13.11 mW      13.18 mW
Other clock cells                    1.69 mW       0.86 mW
Registers                            16.82 mW      16.81 mW
Logic                                13.06 mW      12.84 mW
Standard cells                       44.68 mW      43.69 mW
``u_fft``                            12.14 mW      12.10 mW
Clock tree (unit)                    12.74 mW      12.05 mW
Layout buffers                       8.52 mW       7.45 mW
``u_cross_power``                    2.74 mW       2.74 mW
``u_transpose``                      2.18 mW       2.20 mW
``u_warp_blend``                     1.34 mW       1.34 mW
Other units                          5.04 mW       5.81 mW
===================================  ============  ============

4. Not done
===========

The own checks of the layout (scan shift, four-state reset, clock spread
and targets, spares, grid against base) ran on the compact layouts before
the port-buffer repair and passed there (spread 0.255, 0.163 and 0.120 ns
at ss, tt and ff; 239 spare groups, farthest register 129.1 um); on the
layouts of this run they are part of the release run R25. The compact
revision's margin trials at 0.450 and 0.550 ns ran on the earlier build
only.
