.. ==========================================================================
.. r26_fault_tests.rst  Bench runs on the five faults of release 1.4
.. ==========================================================================

================================================
R26 Bench runs on the five faults of release 1.4
================================================

1. Faults and mends
===================

Five faults were found in the RTL that both steppings of release 1.4
share. Each is listed in the following table with its mend, which is in
the RTL since commit 5db5c8e (design review, R8-1 to R8-5).

=====  ===============================================  ==============================================
Fault  Failing case on release 1.4                      Mend
=====  ===============================================  ==============================================
R8-1   A DMA pause over a window's last rows lets the   The warp starts once its window's last beat is
       warp read rows before they are written, while    written (``buf_full`` of its buffer)
       the input writes port 0 of the same memory
R8-2   ``pix_ready`` falls before a late last beat,     The next ``pix_ready`` counts the beat of the
       and after a first beat accepted as admission     current cycle
       closes
R8-3   Accesses during the register reset answer        An access whose setup phase ends while
       normally, and a write there is lost silently     ``rst_apb_n`` is low is refused, and a write
                                                        until the synchronized reset ends
R8-4   ``TILES`` and ``LAST`` read 0 after a register   Both have no register reset
       reset until the core's snapshot returns
R8-5   The settings hold register reloads during the    The hold register loads only outside the
       register reset while the core may take it        register reset
=====  ===============================================  ==============================================

2. Tests
========

The bench gained one run, ``+test=pauses_and_reset_edges``, whose parts
can be run alone with ``+part=NAME``. The bench may not reach inside the
design, so the hold register is judged by the RTL assertion
``settings_hold_stable`` in ``orthite_regs``, which every run carries. The
parts are listed in the following table.

===========  =======  ====================================================================
Part         Fault    Check
===========  =======  ====================================================================
long_pause   R8-1     A random window (both exposures 0 to 4095, reset settings) with
                      pauses of 4,000 and 3,500 cycles before beat 1,500, and a window
                      whose alternate image lies 3.5 pixels lower with a pause of 4,000
                      cycles. Every HDR pixel against the model, and each tile's first
                      pixel after its window's last beat
last_gap     R8-2     Gaps of 1, 3 and 5 cycles before beat 1,599; ``pix_ready`` held
                      from the first beat to the last
enable_take  R8-2     ``CTRL`` written with 0 and the first beat offered 0 to 5 cycles
                      after the request edge, so that one offset meets the core's take
reset_take   R8-2     ``rst_apb_n`` falling one cycle before, in and after the cycle of
                      the first beat
hold         R8-5     ``RATIO`` written with 0x0800 where a ``clk_core`` edge follows the
                      request edge by 1.5 to 3.5 ns, and ``rst_apb_n`` asserted 5 ns after
                      the request edge
refused      R8-3     A read of ``ID`` and a write of 0 to ``CTRL`` with ``rst_apb_n`` low,
                      an access with ``rst_apb_n`` falling in its access phase, and reads
                      and writes of ``RATIO`` at edges 1, 2 and 3 after the release
tiles        R8-4     Three tiles, then reads of ``TILES`` and ``LAST`` at edges 1 to 8
                      after a register reset of 4 cycles
===========  =======  ====================================================================

Resets move at least 2 ns away from a rising ``clk_apb`` edge, because a
release closer to an edge may be seen at either edge.

3. Results
==========

Each part was run in the simulator and in sign-off's bench on a copy of
release 1.4's RTL with the new testbench and data, and with the assertion
``settings_hold_stable`` added to its register file, and on the mended
RTL. The results are given in the following table.

===========  ===========================================  ==============================
Part         Release 1.4 (simulator)                      Mended RTL
===========  ===========================================  ==============================
long_pause   stopped after 10 errors                      BENCH PASS, 3 tiles
last_gap     3 errors                                     BENCH PASS, 3 tiles
enable_take  1 error                                      BENCH PASS, 6 tiles
reset_take   1 error                                      BENCH PASS, 3 tiles
hold         2 assertion failures                         BENCH PASS
refused      7 errors                                     BENCH PASS
tiles        stopped after 10 errors                      BENCH PASS, 3 tiles
===========  ===========================================  ==============================

Sign-off's bench failed every part on release 1.4 (``FAIL bench 0 of 7
items passed`` with one run a part) and passed every part on the mended
RTL. The first lines on release 1.4 were::

    long_pause   BENCH FAIL first HDR pixel of tile 0 offered before its window's last beat (beat 1499)
                 ERROR: rtl/orthite_hdr.sv:852: pixel memory 1: input write and warp read in one cycle
                 BENCH FAIL tile 65 pixel (x 6, y 21): hdr_data 0x0eb1, model 0x0e0d
    last_gap     BENCH FAIL pix_ready 0 after beat 1598 of window 0, before its last beat
    enable_take  BENCH FAIL pix_ready 0 after beat 0 of window 2, before its last beat
    reset_take   BENCH FAIL pix_ready 0 after beat 0 of window 1, before its last beat
    hold         %Error: orthite_regs.sv:413: Assertion failed in orthite_hdr_tb.dut.u_regs.settings_hold_stable
    refused      BENCH FAIL read of ID with rst_apb_n low: 0x4f485231 pslverr 0, expected 0 with pslverr 1
    tiles        BENCH FAIL read of TILES at edge 1 after the release: 0x00000000 pslverr 0, expected 0x00000003 with pslverr 0

The three windows of long_pause had 14, 19 and 58 wrong pixels when the
run was let go on past its error limit. Of the existing runs, only
``reset_sweep`` fires the assertion on release 1.4, at 119,633.7 and
169,513.7 ns, where a register reset falls in a settings transfer.

On the mended RTL, sign-off's checks gave ``PASS design 14 of 14``,
``PASS bench 15 of 15``, ``PASS coverage 3 of 3`` (99.30% of lines,
99.08% of branches, as before) and ``PASS mutants 2 of 2`` (28 of 30
caught, 16 of 20 in control logic). Cycles per tile stay at 4,289 and the
latency at 3,259 cycles.

Stepping B's two directed runs became one, ``+test=clipped_knees`` with
parts ``reset_knee`` and ``knee_limits``, so that its bench keeps the
twelve runs that sign-off allows. Its data are unchanged. Its design and
bench checks passed (``PASS bench 16 of 16``), and ``make
fix-compare-faults`` caught all 12 compare faults in both parts.

4. Not covered
==============

The hold part fails on release 1.4 only through the assertion, because
the reload in the reset shows at no port in a simulation without delays;
the netlists and the mutants carry no assertion. Release 1.4 without the
assertion passes the part. Mutants 6 (``u_peak.no_peak`` never reset, which no
port can show) survives, besides 26, 103, 104 and 105, which are release
1.4's survivors 26, 102, 103 and 104 under new numbers. Mutant 107 (the
warp's ``no_peak`` taken on the inverted start condition) survived the
first form of the run; the part ``held_output``, added after the
sign-off run R28, holds the HDR port until the next tile's peak fit has
finished and fails on it (``BENCH FAIL tile 52 status 0x00000000, model
0x00800000``), so that mutants now gives 28 of 30 and 17 of 20 in control
logic. Gate-level
simulation ran only in the sign-off runs of R28.
