.. ==========================================================================
.. r16_record.rst  Release 1.2 record run, and sizing trials for power
.. ==========================================================================

=========================================================
R16 Release 1.2 record run, and sizing trials for power
=========================================================

1. Sizing trials
================

Before the record run, the base's sizing was tried as a third way to the
standard-cell power target (the first two were the register-bank clock
gates of run R14 and power-driven placement, run R13, trial 14). Both
trials start from run R15's placement, change only the setup repair
after the tree and at global route, and were built to the final layout
and ECO round 1; power is the sign-off's ``power`` check on the trial's
base (``--only power``).

Setup repair after the tree sizes the whole design for slack and area:
on R15's layout it resized 11,682 instances (8,073 up, 3,609 down) for 7
failing endpoints, and 5,503 at global route.

=====  ==========================================  ========  ============  ==============
Trial  Change                                      Power     Base, 11.627  Revision after
                                                   mW        ns (flow)     ECO round 1
=====  ==========================================  ========  ============  ==============
R15    none                                        143.66    +0.321        +0.100 ns,
                                                                           92 resized
S1     power recovery at global route              143.66    +0.331        not closed
       (``repair_timing -recover_power 100``
       after setup repair)
S2     setup repair of failing paths alone         143.26    +0.088        -0.183 ns,
       after the tree and at global route                                  315 resized
       (61 and 57 instances resized)
=====  ==========================================  ========  ============  ==============

Trial S1's power recovery changed no cell, and its layout's power equals
R15's to the reported digit. Trial S2 kept the cells of synthesis on
the paths that met and saved 0.40 mW (0.9% of the standard cells), but
left the base 0.088 ns of setup at 11.627 ns and the revision 0.183 ns
short of 11.111 ns after ECO round 1. Sizing is therefore not where the
standard cells' power goes: the clock network and the registers take
30.7 of the 45.9 mW (section 4). Neither trial was kept.

2. Record run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran on the working checkout of
commit ``fd59c27``, whose flow and RTL are those of run R15 (commit
``1327483``). Stages whose inputs had not changed since R15 were kept
(lint and the equivalence check were made again); both revisions'
GDS, views, ECO round 1 and its equivalence check, the whole sign-off of
both and the own checks of both layouts were made. The figures were
written to ``runs/signoff.csv`` and committed as ``01a6b70``. The
verdicts were::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    SIGNOFF PASS orthite_hdr_eco: 30 passed; not applicable: rebuilt, levels,
    faults, record

Every own check of both layouts passed (scan shift, x-check, clock
spread, targets, the revision's grid and macros), but for the release
targets check, which did not run: make read its prerequisites before the
ECO folder's variable was defined and stopped with "No rule to make
target '/signoff/report.json'". Commit ``01a6b70`` names the revision's
report by the build folder; run again on the same reports, the check
gave PENDING for both targets, each with its row in ``signoff/pending``
(standard-cell power 45.916 mW base, 48.039 mW revision, against
35.896 mW; insertion 4.139 ns both, against 4.000 ns).

3. Figures
==========

Sign-off figures of both revisions, against release 1.1's (run R11;
standard-cell power of the base from run R12). Release 1.1's revision
figure is its total of 144.11 mW less the SRAMs' 99.95 mW, which are the
same on the same RTL and workload.

==============================================  ==============  ==============  ==============
Figure                                          Release 1.1     Base, R16       Revision, R16
==============================================  ==============  ==============  ==============
Period                                          11.627 /        11.627 ns       11.111 ns
                                                11.111 ns
Setup slack, func, ss                           +0.637 /        +0.497 ns       +0.223 ns
                                                +0.151 ns
Hold slack, func and shift, ff                  +0.129 ns       +0.073 ns       +0.073 ns
Setup slack, shift, ss                          +13.170 ns      +12.882 ns      +12.882 ns
``clk_core`` insertion, ss / tt / ff            5.45 ns (ss)    4.139 / 2.324   4.139 / 2.324
                                                                / 1.548 ns      / 1.548 ns
Clock skew, port skew, clock slew               0.378, 0.129,   0.295, 0.137,   0.295, 0.137,
                                                ..              106 ps          106 ps
Sink spread, ss / tt / ff (own clock check)     0.275 (ss)      0.262 / 0.154   0.262 / 0.154
                                                                / 0.115 ns      / 0.115 ns
Power, workload (e)                             139.97 /        143.66 mW       147.99 mW
                                                144.11 mW
Standard-cell power                             42.23 /         45.92 mW        48.04 mW
                                                44.16 mW
Static drop (e)                                 0.52%           0.56%           0.58%
Placed cells, cell area                         46,617,         48,310,         48,310,
                                                485,439 um2     498,383 um2     498,562 um2
Instances touched by ECO round 1                7 of 46,627     ..              92 of 48,320
                                                                                (0.19%)
DRC markers, LVS                                0, clean        0, clean        0, clean
==============================================  ==============  ==============  ==============

The revision's clock tree is the base's; ECO round 1 resized 92 cells
and moved, added or removed none (``frozen`` passed). The revision's
flow slack at 11.111 ns went from -0.195 to +0.100 ns.

4. Power by kind of cell
========================

From ``make power-tables`` on both sign-off runs (mW; internal, switching
and leakage summed per instance of ``power/instances.tsv``).

=================================  ======  ======  ========
Kind                               Cells   Base    Revision
=================================  ======  ======  ========
Tree buffers                       186     5.38    5.63
Tree buffers behind a gate         372     5.35    5.60
Tree padding                       198     2.41    2.52
Tree delay buffers                 44      0.39    0.41
Clock gates                        58      0.32    0.33
Clock cells on data nets           3,125   2.03    2.15
Registers behind a unit gate       5,121   11.93   12.49
Free registers                     1,080   4.27    4.46
SRAM capture registers             416     0.24    0.25
Other registers                    224     0.41    0.41
Logic                              37,472  13.19   13.79
Standard cells                             45.92   48.04
=================================  ======  ======  ========

The sign-off's own groups for the base are clock 14.09, sequential
16.84 and combinational 15.00 mW; for the revision 14.73, 17.60 and
15.71 mW. By unit, the clock tree takes 13.08 mW, the FFT 12.11 (8.21 in
its registers), layout buffers 8.97 and the cross-power unit 2.76.

5. Clock tree
=============

The tree is run R15's: 17 levels from the pin, 858 cells (800 buffers,
58 clock gates), 198 of them padding; the clock gates stand at levels 9
to 16 (``build/orthite_hdr/final/tree.txt``, ``make tree-report``). The picture is ``runs/tree.png``
(``make run-pictures``).
