.. ==========================================================================
.. r23_compact_floorplan.rst  Floorplan of the compact derivative
.. ==========================================================================

========================================
R23 Floorplan of the compact derivative
========================================

1. Counts on the block
======================

The compact derivative has 16% less die than the block, so its rows, gaps
and bands were chosen from what crosses and fills them in the routed
release 1.3 base (``build/orthite_hdr/final/final.def`` of run R21, whose
SHA-256 this session's rebuild repeated). ``scripts/row_counts.py`` reads
the routed wires and counts, for every opening of each macro row, the
vertical wires that cross the row's mid-line, by layer, direction, unit
and bus, and the tracks that the opening offers on met2 and met4 inside
the halos, less the met4 straps and the global router's capacity cuts
(0.20 on met2, 0.05 on met4). Demand adds one track for each side pin of
the macros that bound the opening. The following table gives the openings
that carry traffic::

    python3 scripts/row_counts.py --def build/orthite_hdr/final/final.def \
        --lef TECH.lef CELLS.lef SRAM.lef --adjust met2=0.20 met4=0.05

==================  ========  =========  ======  ======  ====  ===========================================
Opening             Width um  Crossings  Demand  Usable  Use   Largest groups
==================  ========  =========  ======  ======  ====  ===========================================
row 1 gap 1-2       206.1     18         34      498     7%    u_input.write_long_pixel 11
row 1 gap 2-3       206.5     111        126     496     25%   warp, peak, row reader, input addresses
row 1 gap 3-4       206.1     4          20      495     4%    ..
row 2 gap 1-2       206.1     29         41      498     8%    u_fft.out_im 16, out_re 5
row 2 gap 2-3       206.5     140        150     496     30%   peak 29, transpose 33, row reader 33
row 2 gap 3-4       206.1     59         75      495     15%   u_fft input registers and select 50
row 3 gap 1-2       99.8      78         94      212     44%   u_spectra_0/1.p1_rdata 64
row 3 east corner   942.5     134        140     2487    6%    u_cross_power 123
row 3 west corner   942.5     0          10      2490    0%    ..
==================  ========  =========  ======  ======  ====  ===========================================

The bands held the cell areas of the following table (um2, logic with
repair buffers, the clock tree and spares; fill, taps and diodes apart).

==================  =========  =======  =====  =====  =====  ===========================================
Band                Height um  Logic    Clock  Spare  Used   Largest units
==================  =========  =======  =====  =====  =====  ===========================================
South band          227.6      106,705  6,471  8,168  16.5%  warp and blend 54k, registers 16k, input 13k
Channel 1           232.1      165,470  7,194  8,168  25.1%  FFT 102k, peak 23k, row reader 11k
Channel 2           232.1      153,676  6,121  8,168  22.8%  cross power 89k, row reader 36k
North band          153.0      3,440    259    4,084  1.6%   spectra read registers
Row 3 east corner   416.5      29,867   490    4,805  9.1%   cross power
Row 3 west corner   416.5      31       0      4,324  0.0%   ..
==================  =========  =======  =====  =====  =====  ===========================================

2. Design
=========

The outline follows from the die limit. At 1.6:1 with the block's margins
(30.36 um west and east, 19.04 um south and north), 703 rows of 2.72 um and
6,651 sites of 0.46 um give a core of 3059.460 x 1912.160 um and a die of
6,085,100 um2. 704 rows would give 6,101,700 um2. Stepping B's netlist
with scan flops (380,420 um2) and the macros (2,845,385 um2) fill 55.14% of
that core.

Rows 1 and 2 keep their order and the data flow of the block. A row of four
macros leaves 327.1 um for three gaps. The central gaps carried 111 and
140 crossings in the block, the outer gaps 4 to 59, so the outer gaps take
the 60 um minimum (40 um between halos, 105 usable tracks) and the central
gap the rest, 206.5 um (496 usable tracks). The largest outer demand, 75
tracks at row 2's east gap, was the FFT's input select, which the load
guides keep beside the engine. Row 3 keeps its two spectra banks centred
with a 100 um gap and its corners, which hold logic as the block's east
corner did.

The band heights come from the cells they held. The south band must hold
the 105 west pins at two met3 tracks (142.8 um between the halos), so it
takes 160 um, in which its 121,000 um2 use 25% of the free area. The north
band held nothing but the spectra banks' read registers and takes what is
left, 108.8 um. The two channels share the remaining 400 um equally. In the
block each ran at 23 to 25%; in the derivative the west and east corners
beside row 3, 797 um wide, take the overflow of channel 2.

Rows 1 and 2 have gaps of 40 um between halos, narrower than the block's,
so their soft blockages reach 20 um into the bands (``gap_mouth``) to keep
the cells that a gap's buses fan out to away from its mouth.

3. Trials
=========

Each floorplan was judged at placement and global route, with the same
netlist and flow as the block. The following table gives the results.

=====  =========================  ============  ============  ===============  =========  ==================================
Trial  Bands S / C1 / C2 / N um   Place WNS ns  Overflow,     Overflow, final  GRT WNS    Result
                                  (11.627)      first route                    ns
=====  =========================  ============  ============  ===============  =========  ==================================
C0     178 / 182 / 182 / 116      +0.548        ..            1 (met2)         ..         failed global route
C1     160 / 200 / 200 / 109      +0.471        2             0                +0.838     routes
C2     160 / 190 / 230 / 82       +0.491        1             0 after reroute  +0.711     routes after a reroute from scratch
C3     160 / 200 / 200 / 109      +0.508        1             0                +0.822     chosen
=====  =========================  ============  ============  ===============  =========  ==================================

C0 was a first cut with the block's band shares scaled to the smaller
height and no mouth blockages. Its one overflowed edge lay at the south-east
corner of ``u_spectra_1`` (2290.8, 1393.8 um): capacity 12 and demand 13,
from 13 nets of the cross-power unit between channel 2 and the east corner.
C1 took the bands from the counts and added the mouth blockages; C2 moved
40 um from the north band to channel 2 to see whether the cross power
would then stay out of the corner. It did not, and it needed the router's
reroute from scratch, so C1 was kept. The congestion maps of both show the
load in the bands and the corners and none in the gaps.

C1 was first laid out with its macros rounded to the nearest site, which
made the outer gaps 59.80 um. That layout routed with a setup slack of
+0.341 ns at 11.627 ns, but the floorplan check failed it on the 60 um
minimum. Macros west of the central gap are now rounded west and those
east of it east, so the outer gaps are 60.26 um and the central gap
206.54 um (C3). The spare pitch across the rows is a sixth of the new
macro-row pitch of 614.1 um, 102.35 um.

4. The chosen floorplan
=======================

The same count on the routed C3 layout gives the following table. Every
opening stays under 55% of its usable tracks.

==================  ========  =========  ======  ======  ====
Opening             Width um  Crossings  Demand  Usable  Use
==================  ========  =========  ======  ======  ====
row 1 gap 1-2       60.3      28         36      105     34%
row 1 gap 2-3       206.5     126        135     499     27%
row 1 gap 3-4       60.3      10         23      105     22%
row 2 gap 1-2       60.3      41         56      105     53%
row 2 gap 2-3       206.5     115        129     499     26%
row 2 gap 3-4       60.3      6          22      105     21%
row 3 gap 1-2       99.8      60         76      212     36%
row 3 west corner   796.7     361        345     2100    16%
row 3 east corner   796.7     166        159     2100    8%
==================  ========  =========  ======  ======  ====

The placer put the FFT's twiddle rotators in the west corner beside row 3
(59,880 um2 of logic, 327 of its crossings) and the rest of the engine in
channel 2 with most of the cross power (179,596 um2 in that band, 33.8% of
its free area), and the peak unit and row reader in channel 1. The FFT
row-crossing check of the placement stage passed with no crossing of a
macro row inside the pipeline. Row 2's west gap carries the FFT's output
buses (28 of its 41 crossings) and is the fullest opening, at 53%.

The layout routed with no router violation, with setup slack of +0.789 ns
at 11.627 ns and +0.273 ns at 11.111 ns at ss_100C_1v60, and hold slack of
+0.082 ns at ff_n40C_1v95 (flow figures on the extracted wires, after the
port-buffer repair of run R24; the counts above are of this layout).
Sign-off of the layout is run R24.

5. Not done
===========

The counts were taken from one routed layout of the block, not from
several placements. The row order and the orientations of the block were
kept, and no floorplan with a different row order was tried. The gap
widths of 60 um for both outer gaps of rows 1 and 2 were not varied.
