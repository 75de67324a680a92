.. ==========================================================================
.. integration.rst  Notes for integrating Orthite-HDR into the SoC
.. ==========================================================================

=============================
Orthite-HDR integration notes
=============================

1. Block
========

Orthite-HDR is delivered as one hard block, ``orthite_hdr``, in sky130hd.
Its ports, protocols and registers are specified in the interface
specification, and its function in the block specification. The block has
one instance in the camera SoC.

Release 1.4 delivers five layouts of the block on two outlines, listed in
the following table. The three layouts of release 1.3 share one outline,
one set of pins, macros, grid and clock tree, and so one LEF abstract. The
two compact layouts are a second product for a smaller slot of the same
shape: they share stepping B's ID and register map, and have a LEF
abstract of their own. Software tells the steppings apart by the ID
register (offset 0x000).

===============================  ========  ========  ==================  ==========  ==================================
Layout                           Stepping  clk_core  Die um              ID          LEF abstract
===============================  ========  ========  ==================  ==========  ==================================
``orthite_hdr`` (base)           A         86 MHz    3411.82 x 2132.48   0x4F485231  ``build/orthite_hdr/final``
``orthite_hdr_eco`` (revision)   A         90 MHz    3411.82 x 2132.48   0x4F485231  the base's
``orthite_hdr_fix``              B         86 MHz    3411.82 x 2132.48   0x4F485232  the base's
``orthite_hdr_compact``          B         86 MHz    3120.18 x 1950.24   0x4F485232  ``build/orthite_hdr_compact/final``
``orthite_hdr_compact_eco``      B         90 MHz    3120.18 x 1950.24   0x4F485232  the compact base's
===============================  ========  ========  ==================  ==========  ==================================

In stepping A, a clipped long pixel (L = 4095) takes the weight s from the
knee rule. In stepping B it takes s = 16, so the output is the short
exposure alone. Stepping B of the block's outline is made from the base's
masks below metal 1, so a wafer of base masks can be finished as either
stepping. On that outline a 90 MHz layout of stepping B is not part of the
release; the compact revision is stepping B at 90 MHz on the smaller
outline.

2. Clocks and resets
====================

The block needs two clocks and two resets. They are listed in the following
table.

==========  ===============================  ===========================================
Pin         Requirement                      Note
==========  ===============================  ===========================================
clk_core    86 MHz (90 MHz revision)         All pixel, HDR and status ports
clk_apb     50 MHz, any phase                Asynchronous to ``clk_core``
rst_core_n  low for 4 cycles of each clock   Asserted asynchronously, released inside
rst_apb_n   low for 4 cycles of each clock   Asserted asynchronously, released inside
==========  ===============================  ===========================================

The resets may be asserted and released in any order and independently of
each other. After either reset the block sends its settings to the core by
itself, so software need not write them again. Software that wants new
settings for a tile writes them and waits for ``STATUS.pending`` to read 0
before the DMA starts that tile's window. The registers leave the register
reset only after the second ``clk_apb`` edge that follows the release of
``rst_apb_n``, and a write made earlier is refused with ``apb_pslverr``
(interface specification, section 7).

3. Data ports
=============

The pixel input, the HDR output and the status output are valid/ready
interfaces on ``clk_core``. Their pins lie on the south edge in the order of
``flow/pin_order.csv``, with the pixel input toward the west and the status
and HDR outputs toward the east. The DMA must send each window in raster
order with ``pix_first`` and ``pix_last`` set as the interface
specification describes, and should not offer a window before the previous
one has been accepted. The block paces its own admission, so ``pix_ready``
may stay 0 for about 2,700 cycles between windows of a sustained
stream.

The port budgets that the block meets count from the mean clock arrival at
its registers. They are given in the following table.

=================================  ===========================  ============================
Interface                          Input delay allowed outside  Output delay allowed outside
=================================  ===========================  ============================
``pix_``, ``hdr_`` and ``sts_``     40% of the clk_core period   45% of the clk_core period
``apb_p``                          50% of the clk_apb period    50% of the clk_apb period
=================================  ===========================  ============================

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, at 1.8 V, which also
feeds the SRAMs' ``vccd1`` and ``vssd1``. It is fed through its met5 straps
at the west and east edges. The static drop inside
the block is held to 3% per rail with 5 mW per SRAM, so the SoC grid's own
drop must be budgeted on top of it.

The block's power on the sign-off workload (the testbench's ``workload``
run on the final netlist with extracted parasitics, typical corner) is
given in the following table for the five layouts of run R28, in the
sign-off's own groups. The SRAM figures
are estimates: their Liberty view is typical only, and each SRAM is
counted at its Liberty power plus 5 mW. Stepping B's spares do not
switch, and its rerouted nets add under 0.01 mW.

==========================  ==========  ==========  ==========  ==========  ==========
Part                        Base        Revision    Stepping B  Compact     Compact
                            86 MHz      90 MHz      86 MHz      86 MHz      90 MHz
==========================  ==========  ==========  ==========  ==========  ==========
Total (e)                   144.65 mW   149.03 mW   144.66 mW   142.33 mW   146.59 mW
SRAMs (e)                   97.74 mW    99.95 mW    97.74 mW    97.74 mW    99.94 mW
Standard cells              46.91 mW    49.08 mW    46.91 mW    44.59 mW    46.65 mW
of which clock network      14.77 mW    15.45 mW    14.77 mW    13.50 mW    14.11 mW
of which registers          16.78 mW    17.55 mW    16.79 mW    16.76 mW    17.52 mW
of which logic              15.35 mW    16.08 mW    15.35 mW    14.34 mW    15.02 mW
==========================  ==========  ==========  ==========  ==========  ==========

The clock network's part counts the tree's buffers and gates; the clock pins'
own power is in the registers' part. The FFT engine runs on 96% of the
workload's clock edges and takes 12.1 mW of the base's standard cells,
8.2 mW of it in its registers (run R16).

5. Test
=======

The block is fully scanned with mux-D flops. Eight chains run in
``clk_core`` and one in ``clk_apb``. Shift runs with ``scan_mode`` = 1 and
``scan_en`` = 1, both clocks at up to 25 MHz. In test mode the reset
synchronizers are bypassed, so ``rst_core_n`` and ``rst_apb_n`` act
directly, and the SRAMs are deselected during shift.

A capture cycle must pulse exactly one of the two clocks. Paths between
``clk_apb`` and ``clk_core`` are asynchronous in both modes and have no hold
check against each other, so a capture with both clocks pulsing can capture
a new value where the pattern expects the old one.

6. Views
========

The five layouts are delivered with the same set of views, made by make
from the committed flow. ``make views`` writes the 86 MHz base's views
into ``build/orthite_hdr/final``, ``make eco eco-gds eco-views`` the
90 MHz revision's into ``build/orthite_hdr/eco``, and ``make fix fix-gds
fix-views`` stepping B's into ``build/orthite_hdr_fix/layout``, with the
same file names as the base's. ``make compact-views`` and ``make
compact-eco compact-eco-gds compact-eco-views`` write the compact base's
and the compact revision's into ``build/orthite_hdr_compact/final`` and
``build/orthite_hdr_compact/eco``, with the same names again. They are
listed in the following table.

==========================================  ==========================================  ================================================
Base, in ``final/``                         Revision, in ``eco/``                       Content
==========================================  ==========================================  ================================================
``final.gds``                               ``eco.gds``                                 Layout, with the kit's cells and SRAMs merged
``orthite_hdr.lef``                         ``orthite_hdr.lef``                         Abstract with pins and obstructions
``orthite_hdr_{slow,typical,fast}.lib``     ``orthite_hdr_{slow,typical,fast}.lib``     Timing models, one corner each, each written in
                                                                                        a session of its own
``final.v``                                 ``eco.v``                                   Netlist with scan
``final_{slow,typical,fast}.spef``          ``eco_{slow,typical,fast}.spef``            Parasitics from the kit's rule sets
``orthite_hdr_func.sdc``                    ``orthite_hdr_func.sdc``                    Functional constraints, ``clk_core`` at 11.627 ns
                                                                                        (base) or 11.111 ns (revision)
``orthite_hdr_shift.sdc``                   ``orthite_hdr_shift.sdc``                   Shift constraints, both clocks at 40 ns
==========================================  ==========================================  ================================================

The revision and stepping B keep the base's floorplan, pins, macros,
grid and clock tree, so their LEF abstract is the base's. The compact
revision's is the compact base's. Each layout has
its own timing models and is signed off at its own period (see the
README's status).

The ``clk_core`` insertion delay inside the block, the mean clock arrival
at its registers, is 4.005 ns at ss_100C_1v60, 2.223 ns at tt_025C_1v80
and 1.482 ns at ff_n40C_1v95 in the block's layouts (own clock check, run
R28; sign-off reads 4.065 ns at ss, above the 4.0 ns target); the
revision's and stepping B's tree is the base's. The registers' arrivals
spread over 0.250, 0.139 and 0.093 ns at these corners. In the compact
layouts the own clock check reads 4.074, 2.263 and 1.499 ns with a spread
of 0.273, 0.190 and 0.139 ns, and sign-off 4.215 ns at ss (run R28). The timing
models carry the insertion, so
the SoC must allow for the input hold that it implies at the slow
corner, or balance its own clock to the block's.

7. Pin order
============

The pin order of ``flow/pin_order.csv`` is part of the hand-off: the south
edge follows the frame-store DMA's order, west to east, and the west edge
holds APB, clocks, resets and scan, south to north. South pins are on met2
and west pins on met3. The pixel group is centred in the west half of the
south edge and the status and HDR group in the east half.

South edge, west to east:

========  ================
Position  Port            
========  ================
0         ``pix_valid``
1         ``pix_ready``
2         ``pix_first``
3         ``pix_last``
4         ``pix_ref[0]``
5         ``pix_ref[1]``
6         ``pix_ref[2]``
7         ``pix_ref[3]``
8         ``pix_ref[4]``
9         ``pix_ref[5]``
10        ``pix_ref[6]``
11        ``pix_ref[7]``
12        ``pix_ref[8]``
13        ``pix_ref[9]``
14        ``pix_ref[10]``
15        ``pix_ref[11]``
16        ``pix_alt[0]``
17        ``pix_alt[1]``
18        ``pix_alt[2]``
19        ``pix_alt[3]``
20        ``pix_alt[4]``
21        ``pix_alt[5]``
22        ``pix_alt[6]``
23        ``pix_alt[7]``
24        ``pix_alt[8]``
25        ``pix_alt[9]``
26        ``pix_alt[10]``
27        ``pix_alt[11]``
28        ``sts_valid``
29        ``sts_ready``
30        ``sts_data[0]``
31        ``sts_data[1]``
32        ``sts_data[2]``
33        ``sts_data[3]``
34        ``sts_data[4]``
35        ``sts_data[5]``
36        ``sts_data[6]``
37        ``sts_data[7]``
38        ``sts_data[8]``
39        ``sts_data[9]``
40        ``sts_data[10]``
41        ``sts_data[11]``
42        ``sts_data[12]``
43        ``sts_data[13]``
44        ``sts_data[14]``
45        ``sts_data[15]``
46        ``sts_data[16]``
47        ``sts_data[17]``
48        ``sts_data[18]``
49        ``sts_data[19]``
50        ``sts_data[20]``
51        ``sts_data[21]``
52        ``sts_data[22]``
53        ``sts_data[23]``
54        ``sts_data[24]``
55        ``sts_data[25]``
56        ``sts_data[26]``
57        ``sts_data[27]``
58        ``sts_data[28]``
59        ``sts_data[29]``
60        ``sts_data[30]``
61        ``sts_data[31]``
62        ``hdr_valid``
63        ``hdr_ready``
64        ``hdr_first``
65        ``hdr_last``
66        ``hdr_data[0]``
67        ``hdr_data[1]``
68        ``hdr_data[2]``
69        ``hdr_data[3]``
70        ``hdr_data[4]``
71        ``hdr_data[5]``
72        ``hdr_data[6]``
73        ``hdr_data[7]``
74        ``hdr_data[8]``
75        ``hdr_data[9]``
76        ``hdr_data[10]``
77        ``hdr_data[11]``
78        ``hdr_data[12]``
79        ``hdr_data[13]``
80        ``hdr_data[14]``
81        ``hdr_data[15]``
========  ================

West edge, south to north:

========  ==================
Position  Port              
========  ==================
0         ``clk_apb``
1         ``rst_apb_n``
2         ``apb_psel``
3         ``apb_penable``
4         ``apb_pwrite``
5         ``apb_pready``
6         ``apb_pslverr``
7         ``apb_paddr[0]``
8         ``apb_paddr[1]``
9         ``apb_paddr[2]``
10        ``apb_paddr[3]``
11        ``apb_paddr[4]``
12        ``apb_paddr[5]``
13        ``apb_paddr[6]``
14        ``apb_paddr[7]``
15        ``apb_paddr[8]``
16        ``apb_paddr[9]``
17        ``apb_paddr[10]``
18        ``apb_paddr[11]``
19        ``apb_pwdata[0]``
20        ``apb_pwdata[1]``
21        ``apb_pwdata[2]``
22        ``apb_pwdata[3]``
23        ``apb_pwdata[4]``
24        ``apb_pwdata[5]``
25        ``apb_pwdata[6]``
26        ``apb_pwdata[7]``
27        ``apb_pwdata[8]``
28        ``apb_pwdata[9]``
29        ``apb_pwdata[10]``
30        ``apb_pwdata[11]``
31        ``apb_pwdata[12]``
32        ``apb_pwdata[13]``
33        ``apb_pwdata[14]``
34        ``apb_pwdata[15]``
35        ``apb_pwdata[16]``
36        ``apb_pwdata[17]``
37        ``apb_pwdata[18]``
38        ``apb_pwdata[19]``
39        ``apb_pwdata[20]``
40        ``apb_pwdata[21]``
41        ``apb_pwdata[22]``
42        ``apb_pwdata[23]``
43        ``apb_pwdata[24]``
44        ``apb_pwdata[25]``
45        ``apb_pwdata[26]``
46        ``apb_pwdata[27]``
47        ``apb_pwdata[28]``
48        ``apb_pwdata[29]``
49        ``apb_pwdata[30]``
50        ``apb_pwdata[31]``
51        ``apb_prdata[0]``
52        ``apb_prdata[1]``
53        ``apb_prdata[2]``
54        ``apb_prdata[3]``
55        ``apb_prdata[4]``
56        ``apb_prdata[5]``
57        ``apb_prdata[6]``
58        ``apb_prdata[7]``
59        ``apb_prdata[8]``
60        ``apb_prdata[9]``
61        ``apb_prdata[10]``
62        ``apb_prdata[11]``
63        ``apb_prdata[12]``
64        ``apb_prdata[13]``
65        ``apb_prdata[14]``
66        ``apb_prdata[15]``
67        ``apb_prdata[16]``
68        ``apb_prdata[17]``
69        ``apb_prdata[18]``
70        ``apb_prdata[19]``
71        ``apb_prdata[20]``
72        ``apb_prdata[21]``
73        ``apb_prdata[22]``
74        ``apb_prdata[23]``
75        ``apb_prdata[24]``
76        ``apb_prdata[25]``
77        ``apb_prdata[26]``
78        ``apb_prdata[27]``
79        ``apb_prdata[28]``
80        ``apb_prdata[29]``
81        ``apb_prdata[30]``
82        ``apb_prdata[31]``
83        ``clk_core``
84        ``rst_core_n``
85        ``scan_en``
86        ``scan_mode``
87        ``scan_in[0]``
88        ``scan_in[1]``
89        ``scan_in[2]``
90        ``scan_in[3]``
91        ``scan_in[4]``
92        ``scan_in[5]``
93        ``scan_in[6]``
94        ``scan_in[7]``
95        ``scan_in[8]``
96        ``scan_out[0]``
97        ``scan_out[1]``
98        ``scan_out[2]``
99        ``scan_out[3]``
100       ``scan_out[4]``
101       ``scan_out[5]``
102       ``scan_out[6]``
103       ``scan_out[7]``
104       ``scan_out[8]``
========  ==================

8. Risks
========

The SRAM macro has a typical view only. Its read data appear after the
falling edge and are registered on the next rising edge, so a read has half
a cycle. The kit's 100 C view of a smaller sibling macro gives a read arc of
5.9 to 7.8 ns, which would leave no half-cycle read at all. Timing figures
of the SRAM read paths are therefore estimates.
