.. ==========================================================================
.. specification.rst  Orthite-HDR block specification
.. ==========================================================================

===============================
Orthite-HDR block specification
===============================

1. Function
===========

Orthite-HDR merges the long and short exposures of a 1280 x 1024 sensor into
16-bit linear HDR, one 32 x 32 tile at a time. For each tile the frame-store
DMA sends a 40 x 40 window of both exposures. The block finds the shift
between them by phase correlation on the central 32 x 32, warps the short
exposure onto the long one, and blends the two with a ghost weight and a
saturation rule. The long exposure is the reference and the short one the
alternate. The alternate is multiplied by the exposure ratio (long over
short, 1.0 to 16.0) before any use, so both share the long exposure's scale.

The block is one flat level, ``orthite_hdr``, in sky130hd with ten
512 x 32 SRAMs and two clocks. The ports, the window protocol, the status
beat and the registers are specified in the interface specification. The
arithmetic of every stage is specified in the data path arithmetic chapter.

2. Data flow
============

2.1 Units
---------

The units are the RTL's modules, listed in the following table.

======================  ==================================================================
Module                  Function
======================  ==================================================================
orthite_input           Accepts beats, frames windows, writes both exposures into the
                        free pixel buffer, keeps the settings with the window
orthite_row_reader      Reads the central 32 x 32, scales the short pixel by the ratio,
                        applies the window, packs long as real and short as imaginary
orthite_fft             Radix-2^2 single-path delay-feedback 32-point pipeline, one
                        complex sample per cycle, forward and inverse
orthite_transpose       Pass sequencing, transpose bank addressing with bit reversal,
                        block-floating-point shifts
orthite_cross_power     Splits the two spectra, forms the cross-power and normalizes it
                        through a reciprocal square-root table
orthite_peak            Running maximum at one sample per cycle, parabolic fit to
                        1/16 pixel
orthite_warp_blend      Bilinear shift of the short window, ghost weight, saturation-aware
                        blend to 16 bits
orthite_output          HDR pixel stream and the status beat of each tile
orthite_regs            APB register file and the clock-domain crossings
orthite_sram,           Wrappers, the only places where kit cells and macros are
orthite_clock_gate,     instantiated
orthite_sync,
orthite_reset_sync
======================  ==================================================================

2.2 Passes
----------

The engine runs four passes of 1,024 samples for each tile pair. Both real
tiles travel as one complex tile (long as real, short as imaginary) and are
separated after the forward transform by conjugate symmetry. The passes are
given in the following table.

======  =========  =======================  =========================  ======================
Pass    Direction  Source                   Frames of 32               Destination
======  =========  =======================  =========================  ======================
P0      forward    row reader               rows y                     transpose banks
P1      forward    transpose banks          columns kx                 spectra banks
P2      inverse    cross-power              rows ky                    transpose banks
P3      inverse    transpose banks          columns x                  spectra banks, peak
======  =========  =======================  =========================  ======================

A pass starts only after the previous pass of the same tile has been
written, so each pass costs 1,024 cycles plus the engine's latency and the
memory turnaround. The budget is 64 cycles a pass, which gives
4 x 1,088 = 4,352 cycles per tile pair. The row pass of the next tile may
enter the engine directly behind the last inverse pass. Between passes the
block-floating-point shift of the next pass is taken from the OR of the
magnitudes of the previous pass's outputs, so the data keep their full
precision without a per-sample exponent.

2.3 Pacing, throughput and latency
----------------------------------

Central row ``r`` of a window is complete at beat ``40 r + 196``. A row pass
that starts 448 beats into the window reads row ``r`` at about cycle
``448 + 32 r``, which never overtakes the writes and ends near beat 1,472.
``pix_ready`` therefore opens for a window 480 cycles before the engine can
take its row pass, and not before a pixel buffer is free. The lead is 32
cycles longer than the 448 of the row arithmetic, because with 448 the last
row stalled the reader by one engine slot and stretched the period to
4,320 cycles. The row reader
still checks every row before reading it, so a stalled DMA only delays the
pass.

The latency budget, from the last input beat to the first merged pixel with
no back-pressure, is given in the following table.

=================================================================  ========
Step                                                               Cycles
=================================================================  ========
Row pass ends before the last beat, column pass has started        0
Remainder of the column pass after the last beat                   961
Cross-power pipeline                                               24
First inverse pass and drain                                       1,088
Second inverse pass and drain                                      1,088
Peak, neighbour reads and fit                                      32
Warp and blend pipeline to the first ``hdr_valid``                 24
Total, against a limit of 3,500                                    3,217
=================================================================  ========

With pacing every tile of a sustained stream sees the latency of an isolated
one. The period stays at 4,352 cycles or less, because the other pixel
buffer is free about 2,800 cycles before it is needed. At 86 MHz this is
20.2 Mpixel/s, enough for 15 frame/s of 1280 x 1024, and 21.2 Mpixel/s at
90 MHz. The measured figures are in the README's results table with the run
that made them.

3. Memories
===========

All ten memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` inside
``orthite_sram``. Port 0 reads and writes, port 1 reads. The macro samples
its inputs on the rising edge and gives read data after the falling edge.
The wrapper registers the data on the next rising edge with no logic in
between, so a read has a latency of two cycles. The memories and their
users are given in the following table.

=====================  ======================  ===========================  =====================
Instance               Role                    Port 0                       Port 1
=====================  ======================  ===========================  =====================
u_pix_short_even_a     buffer A, even rows     input writes, warp reads     row reader
u_pix_short_odd_a      buffer A, odd rows      input writes, warp reads     row reader
u_pix_long_a           buffer A, long centre   input writes, warp reads     row reader
u_pix_short_even_b     buffer B, even rows     input writes, warp reads     row reader
u_pix_short_odd_b      buffer B, odd rows      input writes, warp reads     row reader
u_pix_long_b           buffer B, long centre   input writes, warp reads     row reader
u_transpose_0          rows 0 to 15            P0 and P2 write              P1 and P3 read
u_transpose_1          rows 16 to 31           P0 and P2 write              P1 and P3 read
u_spectra_0            Z, surface (half)       P1 and P3 write              cross-power, peak
u_spectra_1            Z, surface (half)       P1 and P3 write              cross-power, peak
=====================  ======================  ===========================  =====================

Each pixel word holds two horizontally adjacent pixels in 16-bit lanes,
written with the byte mask. The short window is split by row parity into
400 words per memory, so the warp reads one even and one odd row each
cycle. The long exposure keeps only its central 32 x 32 in 512 words.

Z[k] and Z[-k] are kept in different spectra banks (columns 1 to 15 in
bank 0, 17 to 31 in bank 1, columns 0 and 16 split by row), so the
cross-power reads both in one cycle. The port schedule is given in the
following table. No port is asked for two accesses in one cycle, and an RTL
assertion checks this in every simulation.

=====================  ===========================  ===========================
Memory group           Port 0 in use                Port 1 in use
=====================  ===========================  ===========================
Pixel buffer (tile n)  window input, then warp      row pass of tile n
Transpose banks        P0 and P2 engine output      P1 and P3 engine input
Spectra banks          P1 and P3 engine output      P2 cross-power, then fit
=====================  ===========================  ===========================

The warp of a tile starts only once its window's last beat has been
written, whenever the peak is ready, because it reads port 0 of the pixel
buffer that the window input writes.

4. Clocks, resets and modes
===========================

The clocks are given in the following table. The setup uncertainty of
``clk_core`` stays at 0.349 ns in the 90 MHz revision, because the revision
keeps the base's limits.

=========  ==============================  ============  ===========  ============  =======
Clock      Period in func                  Setup unc.    Shift        Setup unc.    Hold
                                           (func)        period       (shift)       unc.
=========  ==============================  ============  ===========  ============  =======
clk_core   11.627 ns (86 MHz), 11.111 ns   0.349 ns      40 ns        1.200 ns      0.050 ns
           in the ECO revision
clk_apb    20 ns, asynchronous             0.600 ns      40 ns        1.200 ns      0.050 ns
=========  ==============================  ============  ===========  ============  =======

Timing is signed off at ss_100C_1v60 with maximum RC, with hold also at
ff_n40C_1v95 with minimum RC, and 5% OCV on cells and nets. The SRAMs have a
typical view only and take a 10% derate. The block is one flat level with
no hardened partition, so sign-off times every path in one netlist and no
separate flat timing across a hierarchy is run.

The port budgets count from the mean clock arrival at the registers. Inputs
of the pixel, HDR and status interfaces get 40% of the ``clk_core`` period
(4.651 ns at 86 MHz) and their outputs 45% (5.232 ns). APB gets 50% of the
``clk_apb`` period each way. The minimum delay of every budget is 0.

In mode func, ``scan_en`` and ``scan_mode`` are 0. In mode shift both are 1
and both clocks run at 25 MHz. Capture uses the functional constraints at
the shift clock and is covered by func, with exactly one clock pulsing in a
capture cycle.

Settings cross from ``clk_apb`` to ``clk_core`` by a request and acknowledge
handshake with two-stage synchronizers, and counters and status cross back
the same way. No multi-bit value crosses without a qualifying synchronized
strobe.

5. Timing plan and risks
========================

The base must close at 11.627 ns at the slow corner with scan flops, clock
gates, OCV and uncertainty. The RTL is frozen only when placed timing meets
11.111 ns with 0.556 ns (5%) of positive slack, because the ECO revision may
only size, buffer, clone and move at most 5% of the instances with the
clock tree frozen.

Synthesis times ``clk_core`` at the revision's 11.111 ns, while every
layout stage of the base times its own 11.627 ns and repairs against no
shorter period. Synthesized at 11.627 ns, the adders of the twiddle
multipliers, butterflies and cross-power products came out as ripple
chains that just met the base period, and the revision's last miss (run
R08) was such a chain, which no timing ECO may rebuild. Synthesized for
11.111 ns, the routed base reads +0.504 ns at 11.627 ns and -0.012 ns at
11.111 ns on the flow's extraction, and ECO round 1 closes the revision
with 7 cells resized (runs R10 and R11).

A full adder takes about 1.2 ns at the slow corner, so every multiplier of
the engine, the cross-power and the warp is split into at least three
register stages. The running maximum of the peak unit compares and selects
one sample per cycle and holds only the compare and the index update in
that cycle.

An SRAM read has half a cycle (5.56 ns at 90 MHz) from the falling edge to
the capture register. The typical output delay of 0.38 to 0.53 ns, derated
by 10%, leaves more than 4 ns for the wire to a register within about
100 um of the pins. These figures rest on a typical-only model and are
estimates. The kit's 100 C view of a smaller sibling macro gives 5.9 to
7.8 ns for the same arc, which would leave no half-cycle read at all, so
the read path is a model risk. The macros' 0.04 ns slew limit on address
and mask pins is met by no cell, so those pins carry the SDC's own
transition limit.

6. Floorplan
============

The outline, the macro rows and the grid are derived from the synthesized
netlist by ``flow/floorplan.tcl`` and ``flow/pdn.tcl``.

The macros stand in three rows placed from the data flow, in orientations
N, FN, S and FS only, never turned by 90 degrees. The following table
gives the rows and the logic between them as the released layout places
it (run R10 records how the FFT came to its channel).

==============  ===================================================  =========================
Row             Contents                                             Ports face
==============  ===================================================  =========================
South band      input, warp and blend, output and status logic,      ..
                registers in the west end
Row 1           the four short-exposure buffers                      port 0 south, port 1 north
Channel 1       the whole FFT pipeline (input registers, five        ..
                butterfly stages, both twiddle rotators, output
                registers), the peak unit and the west part of the
                row reader
Row 2           u_pix_long_a, u_transpose_0, u_transpose_1,          transpose port 1 north
                u_pix_long_b
Channel 2       the cross-power unit with its reciprocal table, the  ..
                transpose control and the east part of the row
                reader; the cross-power unit reaches north beside
                u_spectra_1
Row 3           u_spectra_0, u_spectra_1 near the centre, N          port 0 south, port 1 north
==============  ===================================================  =========================

The FFT pipeline lies in channel 1, from its input registers through the
five butterfly stages and both twiddle rotators to its output registers,
so that the radix-8 twiddle multiplier keeps both of its register stages
in one channel. A wire across a macro row costs about 0.4 ns of inverters
and wire at the slow corner (run R10), and belongs on a path that has time
for it, ahead of a register, not between a register and the adders that
follow it. The placement script holds this in three ways:

* During global placement the block's FFT cells are held to channel 1
  west of 2,000 um and 90 um clear of row 2 (``pipeline_channel`` in
  ``flow/settings.tcl``), and the region is removed before legalization.
  Without it the netlist of release 1.5 was split between channels 1 and
  2 on every floorplan tried (run R27). The compact derivative has no
  such region, and its FFT crosses row 2 at 59 inputs (section 12).
* After global placement every cell of the FFT pipeline that stands
  beyond a macro row from the centre of its loads moves there, its loads
  found through the placer's buffers (``load_guides`` in
  ``flow/settings.tcl``). The input registers, which the placer leaves
  beside their sources, so move to their loads in stage 1, and the
  pipeline's one crossing of row 2 falls on the engine's input select and
  block shift, ahead of the input registers; the RTL has no register
  between the select and the shift.
* The placement stage lists every data input of the FFT pipeline, the row
  reader and the cross-power unit that is driven from across a macro row
  (``flow/crossings.tcl``, ``build/orthite_hdr/place/crossings.txt``) and
  stops on a crossing inside the FFT pipeline after logic.

A region kept through the whole flow is not used: this placer keeps a
region closed to all other cells during global placement, which pushed
the row reader and the peak unit out of channel 1, every region trial of
run R10 overflowed global routing at the central gap of row 2, and the
regions of run R27 that covered the whole channel or its upper part
crowded row 2's port-0 pins.

Utilization is taken as OpenROAD reports it, the standard cells and macros
over the core area, on the synthesized netlist with scan flops before taps,
buffers and the clock tree, at 46%. The core has an aspect of 1.6:1 with
the long edge south, and the die keeps 1.6:1, so its west and east margins
are 1.6 times its south and north margins. Vertical gaps between macros are
at least 60 um. Channels that carry buses into a gap get soft placement
blockages at the gap's mouth, reaching 20 um into the bands. Row 2 also
gets soft blockages of 120 x 50 um below each macro's lower corners, where
the address pins of both ports leave the macro, because the band below
``u_transpose_1``'s west corner otherwise filled to 117% of the routable
tracks (run R27). Signals route on met1 to met4. The grid uses
met1 rails, met4 vertical straps in the channels and met5 horizontal straps
over the whole core, joined to each SRAM's met4 ring, and is fed through
its met5 straps at the west and east edges. Static drop is at most 3% per
rail with 5 mW per SRAM.

The outline derived from the netlist of run R01 is given in the following
table. The standard cells with scan flops take 380,116 um2 and the ten
macros 2,845,385 um2, so 46% gives a core of 7.012 mm2.

==========================  ==========================
Figure                      Value
==========================  ==========================
Core                        3351.100 x 2094.400 um
Die                         3411.820 x 2132.480 um
Die margins, west and east  30.360 um
Die margins, south, north   19.040 um
Core and die aspect         1.600
Utilization, floorplan      45.96%
Gaps between row macros     about 206 um
Macro halo                  10 um
==========================  ==========================

The base netlist of run R07, synthesized at the block's own 11.627 ns,
started at 45.94% on this outline, and the netlist of release 1.1,
synthesized at 11.111 ns, starts at 45.93% (run R10); both lie above the
45.5% below which the outline would be derived again, so the outline
stays as frozen.

``clk_core`` enters on the west edge. Before the tree is built, every unit
clock gate is copied once for each region of at most 200 of its
registers, found by halving the registers' spread along its longer side
at the median, and each copy stands at the centre of its region; the
copies share the gate's enable and test inputs. The region size follows
from the tree's leaves rather than from the best row of the sweep of run
R13, whose rows moved by up to 0.3 ns of insertion with small changes of
the placement. A leaf buffer drives about 25 registers within the
150 ps clock-slew limit at tt (most leaves of run R20 drive 21 to 28), so
a copy with at most 200 registers needs about eight leaves, which the
gate drives as one level with no buffer level between. A larger region
adds that level, and a smaller one adds copies whose trunks the builder
must balance. The tree builder then
builds the tree of buf cells over the copies, the SRAM capture gates, the
free registers and the SRAM clock pins, so a gated tree of one or two
levels hangs where the trunk reaches its region instead of a full tree
stacked under one gate (runs R13, R17). Every clock gate takes the
strongest size, ``sdlclkp_4``, before the tree is built (run R07). Early
leaves, the cells that drive registers, clock gates included, are delayed
in three steps against the register mean at ss_100C_1v60: after the tree
on placement estimates (earliest register more than 0.080 ns early), at
global route (0.050 ns, without making any register later than the
latest), and on the routed wires with the slow extraction, where SRAM
clock pins count too (0.080 ns, ``flow/clock_balance.tcl``). The sink
spread then stays inside the tree target of 0.300 ns. ``clk_apb`` drives a
small tree near the registers. The tree of release 1.1, the builder's
over the whole clock with the five unit gates stacked at levels 10 to 13,
stays as ``CLOCK_TREE=builder``.

7. Test
=======

Every flop is a mux-D scan flop. Eight chains in ``clk_core`` and one in
``clk_apb`` are stitched by location after the first global placement, and
no chain ends on the first stage of a synchronizer. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells with ``scan_en`` on the test enable.
``scan_mode`` bypasses the reset synchronizers and holds the SRAMs' chip
selects inactive during shift. Each capture cycle pulses exactly one of the
two clocks.

8. Size
=======

The plan estimated 38,000 cells at FFT_WIDTH 16. The first synthesis at
the widest legal FFT_WIDTH of 16, made for the freeze gate at 10.555 ns,
gave 32,909 cells, so FFT_WIDTH stays at 16 and the planned size is
corrected to 33,000 cells. FFT_WIDTH 14 gives 30,296. Synthesized at the
base's own 11.627 ns the netlist had 32,727 cells (run R07); synthesized
at the revision's 11.111 ns (section 5) it has 32,474 (run R10). The count
by unit is given in the following table (``make synth``,
``build/orthite_hdr/synth/cells_by_unit.txt``).

=====================  ========  =========
Unit                   Cells     Registers
=====================  ========  =========
orthite_cross_power    10,592    1,337
orthite_fft            7,725     1,740
orthite_warp_blend     4,125     1,039
orthite_row_reader     4,012     620
orthite_peak           2,053     385
orthite_transpose      1,267     493
orthite_regs           864       338
orthite_input          746       300
orthite_output         318       107
SRAM wrappers (10)     608       436
Clock gates, top       164       5
Total                  32,474    6,800
=====================  ========  =========

Layout adds taps, port buffers, the clock tree and timing repair, which
brought the routed base of run R07 to 48,591 cells and bring that of run
R11 to 46,627 instances without fill, taps and decaps.

9. RTL freeze
=============

The RTL was frozen at commit ``bf84edc``. Five faults found in it after
release 1.4 (design review, R8-1 to R8-5) were mended at commit
``5db5c8e``, with the hold register's assertion at ``b173163``, the last
commit that changed ``rtl/``; the mends were laid out anew (runs R27,
R28). The freeze rests on three results. The ten testbench runs cover
99.30% of lines and 99.07% of branches. In a trial (run R01) that
synthesized and placed the RTL at 10.555 ns, the 90 MHz period less the
0.556 ns freeze margin, placed timing at ss_100C_1v60 with scan flops,
clock gates, OCV and uncertainty met 11.111 ns with +0.714 ns of slack,
above the 0.556 ns that the 90 MHz revision needs. That trial measured the
depth of the RTL only; it is made again with ``make place
SYNTH_PERIOD=10.555 LAYOUT_PERIOD=10.555 BUILD=build/freeze_gate``. Every
layout stage of the base is timed at its own 11.627 ns with at most
0.100 ns of repair margin (run R07); synthesis times the revision's
11.111 ns (section 5, run R10). The first
whole sign-off (run R03) found no fault in the RTL. From the freeze on,
every RTL change needs a reason from a report, a review or a failing test,
and is recorded with it.

A change for power was made and measured in release 1.2 and then taken
back (commits ``830f1ea`` and ``06c12fa``). The power record of release
1.1 (run R12) showed 1,080 ``clk_core`` registers without a clock gate at
4.25 mW, most of whose outputs change on under 3% of the workload's
cycles. 17 gates on their banks' own load conditions stopped 640 of those
bits, kept the locked testbench's figures, were proved equal to the old
RTL unit by unit and were read against the rules above (design review,
R5-5 to R5-7); they saved about 2.0 mW of register power (run R14). With
that netlist, however, placement split the FFT pipeline across the middle
macro row, which the placement stage's crossing check refuses (R4-1), so
the RTL stayed that of ``bf84edc`` until the mends of ``5db5c8e``. With
their netlist the placer split the FFT again on every floorplan tried,
and the block's global placement now holds the pipeline to channel 1
(section 6, run R27).

10. Steppings
=============

The block is made in the layouts of the following table. Each keeps the
ports, the register map and the reset values of the base, the ID aside,
so a software driver tells the steppings apart by the ID register alone.
The 90 MHz revision, which belongs to the next stepping of the sensor
product, is made from the base and so has stepping A's function; on the
block's outline a 90 MHz layout of stepping B is not made. Stepping B at
90 MHz exists as the compact derivative's revision (section 12).

========================  ==========  ===========  ==============================================
Layout                    Stepping    clk_core     Made by
========================  ==========  ===========  ==============================================
orthite_hdr               A           11.627 ns    the full flow, with spare cells (section 11)
orthite_hdr_eco           A           11.111 ns    timing ECO rounds on the routed base
orthite_hdr_fix           B           11.627 ns    a metal-only functional ECO on the routed base
orthite_hdr_compact       B           11.627 ns    the full flow on the compact outline
orthite_hdr_compact_eco   B           11.111 ns    the timing ECO round on the routed compact base
========================  ==========  ===========  ==============================================

10.1 Change of stepping B
-------------------------

Stepping B makes two changes, and nothing else in the function, the
weights or the blend differs from stepping A.

1. Saturation weight. A long pixel at full scale (L = 4095) gets s = 16 at
   every saturation knee, so a clipped long pixel carries no weight in the
   HDR output. In stepping A it gets s = 15 at the reset knee of 3840, so
   1/16 of its clipped value still reaches the output, and s = 0 at a knee
   of 4095, where it is blended like any unclipped pixel. A clipped pixel
   says nothing of the scene above full scale, so the short exposure alone
   must give the output there.
2. Identifier. ID reads ``0x4F485232`` in stepping B and ``0x4F485231`` in
   stepping A, so software can tell whether change 1 is present.

In the RTL, change 1 is a new term of the saturation weight's second
register (``horizontal_sat`` in ``orthite_warp_blend``), which is loaded
with 16 when the long pixel of the same stage (``diff_long``) is 4095,
and change 2 is the value of ``ID_VALUE``. ``diff_long`` and ``diff_sat``
are loaded from ``gather_long`` in the same cycle and neither has an
enable, so the rule gives the same output as one on ``diff_sat``; it
stands one register later because there both of its inputs are register
outputs, which a spare gate can read over a longer wire than the weak
gates that drive ``diff_sat``.
The change is kept as patches to the RTL, the model and the testbench in
``eco/stepping_b/``, which make applies to a copy of the project, so the
base's sources stay those of stepping A.

Note that where the short pixel is at full scale too (Ss = L = 4095) the
output is 4095 in both steppings, so a test of change 1 needs short pixels
that differ from the long ones.

11. Spare cells
===============

A late change of function is made in metal alone, on spare gates placed
in the base. The spare cells stand in groups on a regular grid over every
logic band, placed after the first global placement and before repair, the
clock tree and routing, and fixed for every later stage
(``flow/spares.tcl``). Every group holds the mix of the following table,
named ``spare_gNNN_KIND_K``. Its inputs are tied low to the group's own
``conb_1`` and its outputs are open, so no spare switches, and none is a
load of a timed net. The flop's clock is tied too, so the tree builder
never sees it, and it lies outside the scan chains. The logic cells are
``dont_touch``; the flop is not, because a ``dont_touch`` flop stops the
tree builder.

=================  =====  ===============================================
Cell               Count  Use in a change
=================  =====  ===============================================
``inv_2``          4      polarity, and repeaters of a long patch net
``nand2_2``        2      gating and two-input terms
``nor2_2``         2      gating and two-input terms
``and3_2``         1      three-input terms
``and4_2``         1      wide compares, four bits a cell
``or3_2``          1      wide zero tests and an OR with a tied input
``or4_2``          1      wide zero tests, four bits a cell
``mux2_2``         1      a select, or gating with a tied input
``sdfxtp_1``       1      a new register, stitched into a chain if used
``diode_2``        2      antenna repair of rerouted nets
``conb_1``         1      the group's tie cell, both levels
=================  =====  ===============================================

The mix follows what late changes of this block are: a decode of a value
on a 12-bit pixel or address bus (three 4-input cells and a 3-input one),
the gating of a register field of up to five bits (an inverter and a
two-input gate a bit), and a few repeaters where the change must cross
the die. Stepping B's ID read is such a change: the register file decodes
the address beside the APB port buffers at the west edge, and its read
data registers stand some 1,000 um east, beside the read multiplexer. The tie cell stands
between the two diodes, a free site from each, because ``conb_1`` breaks
npc.2 beside some logic cells and a diode has no poly.

The pitch follows from the slew limit of 0.5 ns at ss_100C_1v60. A net of
the base that the change reads was sized for its own load, and a drive-1
buffer or register reaches only some 50 um more within the limit, so a
group must stand that close to most logic. The groups therefore stand
every 100 um along each band and every 108.1 um across, a sixth of the
macro-row pitch of 648.6 um, so that lines of groups also fall into the
gaps between the macros. A point within 15 um of a macro gets no group.
The grid gives at most 104 um from any point of a logic band to its
nearest group, and the placed base has every register of ``clk_core`` and
``clk_apb`` within 200 um of a full group (``make check-spares``).

The groups of the release 1.3 base are given in the following table
(run R20).

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Groups                                 366
Spare cells                            6,222
Spare area                             43,962 um2
Pitch                                  100 x 108.1 um
Farthest register from a full group    88.3 um
=====================================  ==========================

A drive-2 spare reaches some 150 um within the slew limit, and a
``nor2_2``, with two transistors in series, some 100 um, so the metal ECO
strings an even number of spare inverters along a longer patch net.

12. Compact derivative
======================

The compact derivative is stepping B on a die of 16% less area for a
second SoC, whose slot has the same shape. It is a full-mask layout of
stepping B's RTL (the patched copy that ``make fix-src`` writes, ID
0x4F485232), implemented as the block is: a base, ``orthite_hdr_compact``,
closed at 11.627 ns at every layout stage, and a 90 MHz revision,
``orthite_hdr_compact_eco``, made from it by the block's ECO round at
11.111 ns under the same frozen rules and 5% limit. Its ports, pin order,
macros, grid, tree method and spare mix are those of the block, and its
settings are ``flow/settings_compact.tcl``, which changes only the
outline, the rows, the gap mouths and the spare pitch. ``make
compact-STAGE`` runs any stage of the block on it.

12.1 Outline
------------

The die may take at most 6,100,000 um2 at 1.6:1 with the long edge south.
With the block's margins, 703 rows and 6,651 sites give the outline of the
following table. Utilization is measured as in section 6, on stepping B's
netlist with scan flops (380,420 um2) and the macros.

==========================  ==========================
Figure                      Value
==========================  ==========================
Core                        3059.460 x 1912.160 um
Die                         3120.180 x 1950.240 um
Die area                    6,085,100 um2
Die margins, west and east  30.360 um
Die margins, south, north   19.040 um
Core and die aspect         1.600
Utilization, floorplan      55.14%
==========================  ==========================

The floorplan check holds each level to its own settings: 46% and the
block's outline for ``orthite_hdr`` and its revisions, 55% and this
outline for the derivative. Read against the block's settings, the
derivative's floorplan fails on utilization and outline (``make
compact-floorplan-selftest``).

12.2 Rows, gaps and bands
-------------------------

Signals cross a macro row only through its gaps, on met2 and met4, so the
rows were designed from counts on the routed 1.3 base
(``scripts/row_counts.py``, run R23): the wires that cross each row at
each gap, the tracks that each gap offers between the halos after the met4
straps and the router's capacity cuts, and the cell area of each band. In
the block the central gaps of rows 1 and 2 carried 111 and 140 crossings
and the outer gaps 4 to 59, against some 496 usable tracks each. A row of
four macros in the derivative's core leaves 327.1 um for its gaps, so the
outer gaps take the 60 um minimum and the central gap the rest. The
following table gives the rows and the bands.

==============  ===========  ===============================================
Row or band     Height um    Contents and gaps
==============  ===========  ===============================================
South band      158.6        input, warp and blend, output, registers; the
                             105 west pins at two met3 tracks
Row 1           416.5        short-exposure buffers, gaps 60.3, 206.5 and
                             60.3 um
Channel 1       197.6        peak unit, row reader
Row 2           416.5        long buffers and transpose banks, gaps 60.3,
                             206.5 and 60.3 um
Channel 2       197.6        FFT engine, cross power, transpose control
Row 3           416.5        spectra banks, centred, gap 99.8 um; corners of
                             796.7 um hold the FFT's twiddle rotators (west)
                             and cross power (east)
North band      108.8        the spectra banks' read registers
==============  ===========  ===============================================

The south band must hold 105 west pins at two met3 tracks, which needs
142.8 um between the core edge and row 1's halo, and held 121,000 um2 of
cells in the block, 25% of its free area here. The north band held only
the spectra's read registers and takes what is left. The channels share
the remaining height equally, and the corners beside row 3 take what
channel 2 cannot hold. The outer gaps leave 40 um between halos, so their
soft blockages reach 20 um into the bands to keep the buses' fan-out out
of the gap mouths. Macros west of the central gap are rounded to the west
and those east of it to the east, so that no gap falls under 60 um. The
spectra banks get soft blockages of 60 x 30 um below their lower corners,
because cross-power logic packed against ``u_spectra_1``'s east corner left
one track of overflow there; the block's 120 x 50 um, or any keep-out on
rows 1 and 2 beside their 60 um gaps, made global routing worse (run R27).

On the routed derivative, the fullest opening is row 2's west gap, whose
41 crossings (28 of them the FFT's output buses) and side pins take 53% of
its usable tracks. Every other gap and corner stays under 40%.

12.3 Pins, grid, tree and spares
--------------------------------

The pins keep the block's edges and order. The 82 south pins stand every
4.6 um, the pixel group centred in the west half and the status and HDR
groups in the east half, and the 105 west pins every 1.36 um across the
south band. The grid is the block's: met1 rails, met4 straps every 55.2 um
and met5 straps every 61.2 um, joined to each SRAM's ring and fed at the
west and east edges. The ``clk_core`` tree is built by the block's
regional method. The spare groups stand every 100 um along the bands and
every 102.35 um across, a sixth of the macro-row pitch of 614.1 um.

12.4 Figures
------------

The figures of the compact layouts are given in the following table, from
the record run R28 and its own checks. Standard-cell power is the
sign-off's workload power less the SRAMs' estimate.

=======================================  ===================  ===================
Figure                                   Compact base         Compact revision
=======================================  ===================  ===================
``clk_core`` period                      11.627 ns            11.111 ns
Setup slack, ss_100C_1v60                +0.619 ns            +0.190 ns
Hold slack, ff_n40C_1v95                 +0.074 ns            +0.074 ns
Overflow at global route                 0 (run R27)          ..
``clk_core`` insertion, ss               4.215 ns, above the  4.214 ns
                                         4.0 ns target
Sink spread, ss / tt / ff (own check)    0.273 / 0.190 /      the base's tree
                                         0.139 ns
Standard-cell power, workload            44.59 mW             46.65 mW
Static drop, worst rail                  0.53%                0.56%
Spare groups, cells                      239, 4,063           the base's cells
Farthest register from a full group      124.2 um             ..
Instances touched by the ECO round       ..                   91 of 51,329
                                                              (0.177%)
=======================================  ===================  ===================

The base's standard-cell power lies 2.3 mW under stepping B's 46.91 mW on
the block's outline (run R28). Its FFT pipeline is not held to channel 1,
and the placement stage's crossing check counts 59 of its inputs driven
across row 2; the check is not part of the compact's build or sign-off,
and the layout meets its timing (run R27).
