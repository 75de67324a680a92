.. ==========================================================================
.. r22_compare_faults.rst  Stepping B's directed window on every compare bit
.. ==========================================================================

=====================================================
R22 Stepping B's directed window on every compare bit
=====================================================

1. Cause
========

Stepping B takes a long pixel as clipped when all twelve of its bits are
set. The directed window of release 1.3 set one clipped pixel in five just
below full scale, but only to 4080, 4085 and 4090, each of which has two or
more bits clear. So no pixel tested one bit of the compare on its own,
apart from two scene pixels that happened to lie at 4093 and 4063. A
compare that ignored any other bit would have passed every run (design
review, R6-9).

2. Change
=========

The stepping B generator now sets one central clipped pixel in four of
the rest to 4095 - 2^k, taking k = 0 to 11 in turn, and stops unless a
compare that ignores bit k changes the tile's output at knees 3840 and
4095 for every k. Only ``eco/stepping_b/tests.patch`` changed: the
generator and the data it writes for the clipped stream (97 beat words,
tiles 65 to 67 and their three status lines). The patched generator,
run again in the patched copy, wrote data identical to the patch's. Its
report for the three tiles was::

    clipped tile 65, knee 3840: 277 clipped long pixels (38 darker, 235 brighter short),
        133 just below full scale, 273 pixels differ from stepping A
    clipped tile 65, knee 3840: pixels that differ with bit 0 to 11 of the full-scale
        compare ignored, of those at 4095 - 2^k: 9/9 9/9 8/8 8/8 8/8 9/9 8/8 8/8 8/8 8/8 8/8 8/8
    clipped tile 66, knee 4095: ... 277 pixels differ from stepping A; 9/9 9/9 8/8 ... 8/8
    clipped tile 67, knee 0: ... 0 pixels differ from stepping A; 0/9 0/9 0/8 ... 0/8

The generator's new check stopped on a window without the new pixels
("0 long pixels at 4094, fewer than 4") and on a model whose compare
ignores bit 6 ("is the same with bit 6 of the full-scale compare
ignored").

3. Runs
=======

``make fix-compare-faults`` (``scripts/compare_faults.py``) copies the
patched sources twelve times, makes each copy's compare ignore one bit,
and runs the two directed runs through sign-off's ``bench`` on each. A
copy counts as caught only if both runs fail on a pixel. On the new data
it gave (3 min 11 s, four copies at a time)::

    bit  long pixel  result     first failure
      0        4094  caught     tile 65 pixel (x 25, y 0): hdr_data 0x0fd8, model 0x0fda
      4        4079  caught     tile 65 pixel (x 14, y 3): hdr_data 0x0fc4, model 0x0fc7
      8        3839  caught     tile 65 pixel (x 15, y 5): hdr_data 0x147c, model 0x0eff
     11        2047  caught     tile 65 pixel (x 8, y 6): hdr_data 0x1094, model 0x07ff
    PASS: all 12 compare faults caught by both directed runs

On a copy made with release 1.3's test patch it failed, as it should::

    FAIL: 10 survived, 0 undecided of 12 compare faults

Only bits 1 and 5 were caught there, each by one pixel.

Stepping B's test checks of sign-off ran on the new data, on the layout
and netlist of release 1.3 (``signoff run signoff/orthite_hdr_fix.toml
--only lock,design,bench,gatesim,rtl,coverage,mutants``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 191 s
    PASS  coverage     3 of 3 items passed, 207 s
    PASS  gatesim      24 of 24 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 706 s
    PASS  rtl          7 of 7 items passed, 803 s
    SIGNOFF PARTIAL orthite_hdr_fix (not signed off): 7 passed; not run: ...

Coverage (99.30% of lines, 99.07% of branches) and mutants (29 of 30,
16 of 20 in control logic; survivors 26, 102, 103, 104 and 110) equal
release 1.3's. With the patched testbench on the base's RTL both directed
runs fail::

    BENCH FAIL read 0x000: 0x4f485231 pslverr 0, expected 0x4f485232
    BENCH FAIL tile 65 pixel (x 19, y 0): hdr_data 0x0fbc, model 0x0fb8

4. Not run
==========

- The whole sign-off of stepping B was not run on the new data, and
  ``runs/signoff.csv`` is unchanged; the layout checks do not read the
  test data.
- The ten base runs, whose data did not change, were not run again on
  the base's RTL.
- The check covers compare faults that drop bits; other shapes of a wrong
  compare are left to the mutants.
- The write strobe's term of the ID decode is not observable on the APB
  bus, because the read data are defined only in a read transfer.
