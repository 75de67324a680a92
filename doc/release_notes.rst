.. ==========================================================================
.. release_notes.rst  Release notes of Orthite-HDR
.. ==========================================================================

=========================
Orthite-HDR release notes
=========================

1. Release 1.5
==============

Release 1.5 mends five faults of the RTL that both steppings share (design
review, R8-1 to R8-5) and lays all five layouts out anew on the mended
RTL. It is tagged ``v1.5`` on commit ``d51371a``. The ``--record`` run R28 rebuilt the five
layouts from a clean checkout of commit ``d51371a`` and signed them off::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

    SIGNOFF PASS orthite_hdr_eco: 30 passed; not applicable: rebuilt, levels,
    faults, record

    SIGNOFF PASS orthite_hdr_fix: 30 passed; not applicable: rebuilt, levels,
    faults, record

    SIGNOFF PASS orthite_hdr_compact: 29 passed; not applicable: frozen,
    rebuilt, levels, faults, record

    SIGNOFF PASS orthite_hdr_compact_eco: 30 passed; not applicable: rebuilt,
    levels, faults, record

Of the 30 own checks, 28 passed in the run. The two release-targets checks
failed there, because the insertion rows were not yet in
``signoff/pending``; run again on the same build with the rows, both
passed with the missed targets pending.

Release 1.4 is superseded, because its layouts carry the five faults;
its scripts at commit ``00750b1`` rebuild them.

1.1 Changes from release 1.4
----------------------------

- A tile's warp starts only once its window's last beat is written, so a
  DMA pause over the window's last rows no longer corrupts the tile, and a
  tile's first pixel follows its window's last beat (R8-1).
- ``pix_ready`` stays 1 inside a window before a late last beat and after
  a first beat taken as admission closes (R8-2).
- An APB access whose setup phase ends while ``rst_apb_n`` is low is
  refused with ``apb_pslverr`` and reads 0, and a write is refused until
  the synchronized register reset has ended (R8-3, interface
  specification, section 7).
- ``TILES`` and ``LAST`` keep their values across a register reset (R8-4).
- The settings hold register loads only outside the register reset, and
  an RTL assertion checks that it stays stable while the core may take it
  (R8-5).
- The bench gains the run ``pauses_and_reset_edges``; stepping B's two
  directed runs become one, ``clipped_knees`` (run R26).
- The interface specification and the arithmetic chapter close eight gaps
  (core-register accesses by edge, the first window after a core reset,
  the sequence number, ``RATIO``'s bits, writes to read-only registers,
  ``STATUS.busy`` and ``pending``, and the engine's structure).
- Layout (run R27): gap mouths of 20 um on the block, soft blockages below
  row 2's macro corners, the FFT held to channel 1 during the block's
  global placement, regional early-leaf limits of 0.130 and 0.100 ns on
  the block, soft blockages below the compact's spectra corners, a
  reroute from scratch with 200 rounds, stronger held drivers on the nets
  that stepping B's patch loads, and a metal ECO that finds repeaters
  where the inverters nearby are taken. The block's 90 MHz round runs at a
  setup margin of 0.250 ns.

1.2 Figures
-----------

The figures of the five layouts (run R28) beside those of release 1.4
(runs R20, R24) are given in the following table.

=================================  ===============  ===============  ===============  ===============
Figure                             Base, 1.5        Revision, 1.5    Compact, 1.5     Compact rev., 1.5
=================================  ===============  ===============  ===============  ===============
Setup slack, ss (e)                +0.522 ns        +0.206 ns        +0.619 ns        +0.190 ns
(release 1.4)                      (+0.607 ns)      (+0.138 ns)      (+0.904 ns)      (+0.448 ns)
Hold slack, ff (e)                 +0.070 ns        +0.070 ns        +0.074 ns        +0.074 ns
``clk_core`` insertion, ss         4.065 ns         4.064 ns         4.215 ns         4.214 ns
(release 1.4)                      (3.964 ns)       (3.964 ns)       (3.969 ns)       (3.969 ns)
Standard-cell power                46.91 mW         49.08 mW         44.59 mW         46.65 mW
(release 1.4)                      (44.68 mW)       (46.72 mW)       (43.69 mW)       (45.69 mW)
Static drop, worst rail (e)        0.57%            0.59%            0.53%            0.56%
Instances touched by the ECO       ..               111 (0.199%)     ..               91 (0.177%)
=================================  ===============  ===============  ===============  ===============

Stepping B reads as the base within 1 ps and 0.01 mW, and its metal ECO
uses 41 of the 6,222 spare cells with 90 rerouted nets (``eco/README.rst``,
section 5).

1.3 Open
--------

- The block's standard-cell power, 46.91 mW against its 35.90 mW target,
  stays pending (44.68 mW in releases 1.3 and 1.4).
- ``clk_core`` insertion misses the 4.0 ns target on both bases, 4.065 ns
  on the block and 4.215 ns on the compact (pending, three attempts each
  in run R27).
- The compact's FFT pipeline crosses row 2 at 59 inputs, which the
  placement stage's crossing check refuses; that check is not part of the
  compact's build or sign-off, and the layout meets its timing.
- Both 90 MHz rounds run at a setup margin chosen so that they change
  cells, 0.250 ns on the block and 0.350 ns on the compact, because at the
  0.150 ns of release 1.3 they keep nothing and sign-off's frozen check
  cannot judge a revision equal to its base.
- The flop that qualifies the APB response takes ``rst_apb_n`` in one
  stage, listed in the crossing check as scheme other and not verified by
  it; a read in the first two cycles after the release returns the reset
  values while the synchronized reset is still low.
- The hold part of the bench fails on release 1.4 only through the RTL
  assertion, which the netlists and mutants do not carry.
- On the block's outline a 90 MHz layout of stepping B is not made
  (design review, R6-4).
- Only the block's row order was tried for the compact floorplan, with
  both outer gaps of rows 1 and 2 at 60 um.
- Mutant survivors 6, 26, 103, 104 and 105. Mutant 107 is caught by the
  part ``held_output``, added to the bench after run R28 and run by CI's
  bench, coverage and mutants checks, not by R28.
- No ``--release`` run was made of release 1.5; R28 is a ``--record`` run
  from a clean checkout, since sign-off refuses to record and apply the
  release bars in one run.

2. Release 1.4
==============

Release 1.4 adds the compact derivative: stepping B laid out anew on a
die of 16% less area for a second SoC, as a base closed at 86 MHz and a
90 MHz revision made from it by the block's timing ECO (specification,
section 12). The three layouts of release 1.3 stay as released. It is
tagged ``v1.4`` on commit ``00750b1``. The ``--record`` run R24 signed off the two compact
layouts, and the ``--release`` run R25 rebuilt all five from a clean
checkout, with routed DEFs equal to those of R20 and R24, and gave::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS orthite_hdr_eco: 31 passed; not applicable: rebuilt, levels,
    faults

    SIGNOFF PASS orthite_hdr_fix: 31 passed; not applicable: rebuilt, levels,
    faults

    SIGNOFF PASS orthite_hdr_compact: 30 passed; not applicable: frozen,
    rebuilt, levels, faults

    SIGNOFF PASS orthite_hdr_compact_eco: 31 passed; not applicable: rebuilt,
    levels, faults

2.1 Changes from release 1.3
----------------------------

- Two new levels, ``orthite_hdr_compact`` and ``orthite_hdr_compact_eco``,
  with their own configurations and the locked limits
  ``signoff/orthite_hdr_compact.limits.toml`` (die at most 6,100,000 um2).
  ``make compact-STAGE`` runs any stage of the block on stepping B's RTL
  with the settings of ``flow/settings_compact.tcl``.
- The compact floorplan was designed from counts on the routed 1.3 base
  (``scripts/row_counts.py``, run R23): a die of 3120.18 x 1950.24 um at
  55.14%, outer gaps of 60.3 um and a central gap of 206.5 um in rows 1
  and 2, bands of 158.6, 197.6, 197.6 and 108.8 um, and soft blockages
  20 um into the gap mouths.
- The floorplan check takes each level's utilization, aspect, outline and
  die limit from its settings, holds the block to 46.0%, and fails on the
  compact floorplan read against the block's settings (design review,
  DR-17).
- The 90 MHz round's setup margin is a layout setting: 0.150 ns for the
  block, 0.350 ns for the compact base, which meets 11.111 ns before any
  round (``eco/README.rst``, section 6).
- Global route buffers an input port again where the repair after the
  tree removed its buffer; the block's layouts are unchanged by it.
- ``make signoff`` builds and signs off all five layouts, two sign-off
  runs side by side.
- The README and the release notes give each release's commit beside its
  tag (design review, R7-1).

2.2 Figures
-----------

The figures of the compact layouts (run R24) beside 1.3 stepping B and
the 1.3 revision (run R20) are given in the following table.

=================================  ==============  ==============  ==============  ==============
Figure                             1.3 stepping B  1.3 revision    Compact base    Compact rev.
=================================  ==============  ==============  ==============  ==============
Die                                7,275,638 um2   7,275,638 um2   6,085,100 um2   6,085,100 um2
Period                             11.627 ns       11.111 ns       11.627 ns       11.111 ns
Setup slack, ss (e)                +0.607 ns       +0.138 ns       +0.904 ns       +0.448 ns
Hold slack, ff (e)                 +0.069 ns       +0.069 ns       +0.085 ns       +0.085 ns
``clk_core`` insertion, ss         3.964 ns        3.964 ns        3.969 ns        3.969 ns
Standard-cell power                44.69 mW        46.72 mW        43.69 mW        45.69 mW
Instances touched by the ECO       ..              10 (0.019%)     ..              14 (0.027%)
=================================  ==============  ==============  ==============  ==============

2.3 Open
--------

- The block's standard-cell power stays above its 35.90 mW target
  (pending).
- On the block's outline a 90 MHz layout of stepping B is not made
  (design review, R6-4); the compact revision is stepping B at 90 MHz on
  the smaller die.
- The compact revision's round runs at a setup margin of 0.350 ns, above
  the base's own slack at 11.111 ns, because at the block's 0.150 ns it
  changes nothing and sign-off's frozen check cannot judge a revision
  equal to its base.
- Only the block's row order was tried for the compact floorplan, with
  both outer gaps of rows 1 and 2 at 60 um.
- Mutant survivors 26, 102, 103, 104 and 110 stay as before.

3. Release 1.3
==============

Release 1.3 gives the base spare cells and makes stepping B, a change of
function in metal alone, beside the 86 MHz base and the 90 MHz revision.
It is tagged ``v1.3`` on commit ``56919b3``. The ``--record`` run R20 signed off all three
layouts, and the ``--release`` run R21 rebuilt them from a clean checkout,
with routed DEFs equal to R20's, and gave::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS orthite_hdr_eco: 31 passed; not applicable: rebuilt, levels,
    faults

    SIGNOFF PASS orthite_hdr_fix: 31 passed; not applicable: rebuilt, levels,
    faults

3.1 Changes from release 1.2
----------------------------

- Spare cells: 366 groups of 17 cells (four inverters, two NAND2, two
  NOR2, AND3, AND4, OR3, OR4, MUX2, a scan flop, two diodes and a tie
  cell) every 100 um along the logic bands and every 108.1 um across,
  placed after the first global placement and fixed for every later
  stage. Inputs are tied, outputs open, the flops' clocks tied and left
  out of the chains. Every register lies within 88.3 um of a full group
  (specification, section 11).
- Stepping B (specification, section 10.1): a clipped long pixel gets a
  saturation weight of 16 at every knee, and ID reads ``0x4F485232``. The
  RTL, model, test and design changes are patches in ``eco/stepping_b/``
  that make applies to a copy. The change is made on the routed base by
  ``make fix``: 29 patch gates and 20 repeaters on 49 spare cells, 99 nets
  routed again with every other net held, no cell added, removed, moved
  or resized, and the front-end layers and li1 identical to the base's.
- The flow after release 1.2, first signed off in run R19: the tree's
  trunk without its fanout-1 buffer, design repair on the routed wires
  with the scan enable freed and 15% of slew in hand, and ECO setup
  repair on failing paths' cells alone.
- The 90 MHz round repairs to a 0.150 ns margin: at 0.100 ns it kept no
  change on the 1.3 base, which left the revision equal to the base.
- The specification derives the region size of the gate copies from the
  leaves' fanout.

3.2 Figures
-----------

The figures of runs R20 and R21 against release 1.2 (run R17) are given
in the following table. Stepping B's timing is at 11.627 ns.

================================  ==============  ==============  ==============
Figure                            Release 1.2     1.3 base        1.3 stepping B
================================  ==============  ==============  ==============
Setup slack at 11.627 ns (e)      +0.497 ns       +0.607 ns       +0.607 ns
Setup slack, revision at 11.111   +0.223 ns       +0.138 ns       ..
Hold slack, ff (e)                +0.073 ns       +0.069 ns       +0.069 ns
``clk_core`` insertion, ss        4.14 ns         3.964 ns        3.964 ns
Standard-cell power, base         45.92 mW        44.68 mW        44.69 mW
Standard-cell power, revision     48.04 mW        46.72 mW        ..
Instances, placed                 48,320          52,798          52,798
================================  ==============  ==============  ==============

3.3 Open
--------

- Standard-cell power stays above its 35.90 mW target (pending).
- A 90 MHz layout of stepping B is not made (design review, R6-4).
- The directed tests of stepping B leave gaps (design review, R6-9):
  no pixel tests bits 11 to 4 of the full-scale compare on its own.
  Main closes that gap after the release (section 2.4).

3.4 Changes on main after release 1.3
-------------------------------------

Stepping B's directed window holds eight or nine long pixels at
4095 - 2^k for every bit k of the full-scale compare, and its generator
stops unless a compare that ignores any one bit changes the output.
``make fix-compare-faults`` runs the directed runs on twelve copies of
stepping B's RTL with such a compare, and all twelve fail (run R22); on
the release's data ten of them passed. Only the test patch changed, so
the layouts are those of release 1.3; stepping B's bench, gate-level
simulation, RTL checks, coverage and mutants were run again on the new
data (run R22), the rest of its sign-off was not.

4. Release 1.2
==============

Release 1.2 redesigns the ``clk_core`` tree, measures the block's power
and documents it for the SoC. Both revisions are signed off: the figures
below come from run R17, made with ``--release`` on a clean checkout of
commit ``01a6b70`` after the ``--record`` run R16, and is tagged ``v1.2``
on commit ``0fa5011``::

    SIGNOFF PASS orthite_hdr: 29 passed; not applicable: lock, frozen,
    rebuilt, levels, faults

    SIGNOFF PASS orthite_hdr_eco: 30 passed; not applicable: lock, rebuilt,
    levels, faults

4.1 Changes from release 1.1
----------------------------

- Clock tree: each unit clock gate is copied for every 200 of its
  registers and stands in their region; the tree builder builds with buf
  cells over the copies. Early leaves and SRAM clock pins are delayed
  after the tree, at global route and, on the slow extraction, after
  detailed routing. The builder tree of release 1.1 stays as
  ``CLOCK_TREE=builder``. Run R13 gives the trials.
- The early-leaf step of release 1.1 saw only registers without a bus
  index, because it matched names in one of two spellings; it now sees
  all, and takes clock gates as leaves too.
- After detailed routing, slew is repaired on the extraction, and input
  ports that repair left with logic beside their buffer get a buffer
  again (both were seen in run R14).
- Probe cells are kept out of synthesis and repair.
- The ECO round keeps the base's 0.100 ns setup margin.
- Power tables by kind of cell and by unit, a tree report by level and a
  picture of the tree (``make power-tables``, ``tree-report``,
  ``tree-picture``, ``run-pictures``); the power and the insertion go
  into the integration notes, and the floorplan table of the
  specification gives the layout as released.
- Register-bank clock gates on 640 bits were made, reviewed and measured
  (2.0 mW less register power, run R14), then taken back: with them,
  placement split the FFT pipeline across the middle macro row, which the
  placement's crossing check refuses. The RTL is release 1.1's.

4.2 Figures
-----------

The following table gives the sign-off figures against release 1.1's
(runs R11, R12, R16 and R17).

================================  ==========  ===============  ===============
Figure                            Target      1.1              1.2
================================  ==========  ===============  ===============
Setup slack, base, 11.627 ns      >= 0        +0.637 ns        +0.497 ns
Setup slack, revision, 11.111 ns  >= 0        +0.151 ns        +0.223 ns
Hold slack, ff, both              >= 0        +0.129 ns        +0.073 ns
Instances touched by the ECO      <= 5%       7 (0.015%)       92 (0.19%)
Standard-cell power, base         35.90 mW    42.23 mW         45.92 mW
Standard-cell power, revision     ..          44.16 mW         48.04 mW
Power, base / revision (e)        ..          139.97 /         143.66 /
                                              144.11 mW        147.99 mW
``clk_core`` insertion, ss        4.0 ns      5.45 ns          4.14 ns
Tree levels, buffers, gates       ..          20, 668, 69      17, 800, 58
Sink spread, ss / tt / ff         0.300 ns    0.275 ns (ss)    0.262 / 0.154 /
                                                               0.115 ns
================================  ==========  ===============  ===============

Both targets of release 1.2 are missed and stand in ``signoff/pending``
with their causes. Shallower trees bring the gates down towards the
registers, and the tree builder pads the free branches to match, so the
clock power grows while the insertion falls (run R13). Of the standard
cells' 45.92 mW, the clock tree and gates take 13.85 mW, the registers
16.85 mW and the logic with the layout buffers 15.22 mW (run R16).

4.3 Open items
--------------

- The two missed targets of release 1.2. The tree's trunk strings a
  fanout-1 buffer from the root to the south edge before it turns north;
  taking it out gave 3.92 ns of insertion at sign-off with the spread,
  slack and hold kept (run R18, four sign-off checks of the base and three
  of the revision); it is not signed off.
- The FFT placement with the register-bank clock gates.
- As in release 1.1: the SRAM's typical-only views and power estimate,
  surviving mutants 26, 102, 103, 104 and 110, and the shift fit's rms of
  0.103 px.

5. Release 1.1
==============

Release 1.1 signs off both revisions: the 86 MHz base and the 90 MHz
revision made from it by one timing ECO round. Both are rebuilt from a
clean checkout by ``make signoff``, which runs every stage to GDS and
views, the whole sign-off of both and every own check. The figures below
come from that run, run R11, made with ``--release`` at commit
``63db88a`` after a ``--record`` run. It is tagged ``v1.1`` on commit
``eb3768d``.

5.1 Changes from release 1.0
----------------------------

- Synthesis times ``clk_core`` at the revision's 11.111 ns, so that the
  adders of the butterflies, twiddle multipliers and cross-power products
  are built for the revision; every layout stage of the base still times
  11.627 ns and repairs against no shorter period. Release 1.0's revision
  missed 11.111 ns on such an adder, a ripple carry that synthesis at
  11.627 ns chose (runs R08, R10). The netlist has 32,464 cells
  (32,717 in 1.0).
- The FFT is placed along its data flow: its whole pipeline, from the
  input registers through both twiddle rotators to the output registers,
  lies between the south and middle macro rows. After global placement
  every cell of the pipeline that stands beyond a macro row from its
  loads moves to them, and the placement stage lists row crossings and
  stops on one inside the FFT pipeline after logic
  (``flow/crossings.tcl``). Placement regions were tried fourteen ways and
  none routed (run R10).
- The clock tree gives its earliest register leaves a delay buffer, which
  keeps the sink spread at 0.275 ns against the 0.300 ns target (run
  R11).
- Global route routes again from scratch once where the incremental route
  leaves overflow.
- The verification report places surviving mutant 110 in the transpose
  unit's clock-gate control, where the sign-off names it.

Outline, macros, pins, grid, RTL, constraints and testbench are those of
release 1.0.

5.2 Verdicts
------------

The sign-off command gave these verdicts in run R11::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF PASS orthite_hdr_eco: 31 passed; not applicable: rebuilt, levels,
    faults

Every own check passed on both layouts (``runs/r11_release.rst``).

5.3 The 90 MHz revision
-----------------------

ECO round 1 at 11.111 ns resized 7 of the base's 46,627 instances
(0.015%; fill, tap and decap cells left out) and added, removed or moved
none. It is proved equivalent to the base (``make eco-eq``), and the
sign-off's ``frozen`` check and the own grid and macro check find the
logic, clock tree, pins, outline, grid and macros unchanged. Setup slack
is +0.151 ns at 11.111 ns and hold slack +0.129 ns at ff_n40C_1v95; the
base has +0.637 ns at 11.627 ns and +0.129 ns.

5.4 Open items
--------------

- Estimates: the SRAM read paths, and with them the setup and hold
  figures, rest on the macro's typical view; power and drop rest on 5 mW
  per SRAM.
- Mutants 26, 102, 103, 104 and 110 survive; each is listed with its
  reason in ``doc/verification.rst``.
- The parabolic shift fit has an rms error of 0.103 px at FFT_WIDTH 16,
  not better than 1/8 px on 24% of axes (``doc/arithmetic.rst``).
- The FFT's one row crossing lies on the engine's input select and block
  shift, ahead of its input registers; the RTL has no register between
  them, so that wire starts at logic. The row reader still spans the
  middle macro row (``build/orthite_hdr/place/crossings.txt``).

6. Release 1.0
==============

Release 1.0 is the 86 MHz base block, signed off, with the 90 MHz timing
revision delivered alongside it and not signed off. Both revisions are
rebuilt from a clean checkout by ``make signoff``, which runs every stage
to GDS and views, the whole sign-off of both and every own check. The
figures below come from that run, run R09, made at commit ``2cf7376``.
It is tagged ``v1.0`` on commit ``e0e3f3a``.

6.1 Contents
------------

- RTL of the block (``rtl/``), frozen at commit ``bf84edc``, with the
  bit-exact model, the generated scenes and the testbench of ten runs.
- Constraints by mode (``constraints/``): func, with ``clk_core`` at
  11.627 ns or, for the revision, 11.111 ns, and shift.
- The layout flow from synthesis to GDS (``Makefile``, ``flow/``), the
  ECO rounds of the revision (``flow/eco.tcl``) and the sign-off
  configurations of both revisions (``signoff/``).
- The views of both revisions, made by ``make views`` and ``make eco
  eco-gds eco-views`` and listed in the integration notes, section 6:
  GDS, LEF, Liberty at three corners, netlist, SPEF at three corners and
  SDC by mode.
- The pin order (``flow/pin_order.csv``), given as a table in the
  integration notes, section 7.

6.2 Verdicts
------------

The sign-off command gave these verdicts in run R09::

    SIGNOFF PASS orthite_hdr: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

    SIGNOFF FAIL orthite_hdr_eco (not signed off): 30 passed; failed: slack;
    not applicable: rebuilt, levels, faults

Every own check passed on both layouts (``runs/r09_release.rst``). The
base is signed off; the revision is not.

6.3 The 90 MHz revision
-----------------------

The revision is made by one ECO round on the routed base: 22 instances
resized, 22 of the base's 48,601 (0.045%), fill, tap and decap cells
left out, and no cell added, removed or moved. It is proved equivalent to
the base register by register, and the sign-off's ``frozen`` check and
the own grid and macro check find the logic, clock tree, pins, outline,
grid and macros unchanged. Two further rounds, with register sizing,
like-pin swaps, copies and legal moves, changed no cell and were stopped.

6.4 Open items
--------------

- ``orthite_hdr_eco:slack``: the 90 MHz revision misses 11.111 ns by
  0.109 ns on 2 of 14,143 endpoints, worst
  ``u_fft.u_twiddle8.operand_re[0]`` to ``low_re[20]``, a ripple carry
  through 14 full adders that synthesis at the base's own 11.627 ns chose.
  No sizing, buffering, copy or legal move shortens it; a faster adder or a
  change of the chain's polarity would, but both change the logic that the
  revision keeps frozen. The revision is not signed off
  (``signoff/pending``, ``runs/r08_eco_rounds.rst``).
- Estimates: the SRAM read paths, and with them the setup and hold
  figures, rest on the macro's typical view; power and drop rest on 5 mW
  per SRAM.
- Mutants 26, 102, 103, 104 and 110 survive; each is listed with its
  reason in ``doc/verification.rst``.
- The parabolic shift fit has an rms error of 0.103 px at FFT_WIDTH 16,
  not better than 1/8 px on 24% of axes (``doc/arithmetic.rst``).
