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
before the DMA starts that tile's window.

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

``make views`` writes the hand-off views into ``build/orthite_hdr/final``.
They are listed in the following table.

==========================================  ================================================
File                                        Content
==========================================  ================================================
``final.gds``                               Layout, with the kit's cells and SRAMs merged
``orthite_hdr.lef``                         Abstract with pins and obstructions
``orthite_hdr_{slow,typical,fast}.lib``     Timing models, one corner each
``final.v``                                 Netlist with scan
``final_{slow,typical,fast}.spef``          Parasitics from the kit's rule sets
``orthite_hdr_{func,shift}.sdc``            Constraints of both modes
==========================================  ================================================

The ``clk_core`` insertion delay inside the block is about 4.5 ns at
ss_100C_1v60 and 1.6 ns at ff_n40C_1v95 (run R06). The timing models carry
it, so the SoC must allow for the input hold that it implies at the slow
corner, or balance its own clock to the block's.

7. Risks
========

The SRAM macro has a typical view only. Its read data appear after the
falling edge and are registered on the next rising edge, so a read has half
a cycle. The kit's 100 C view of a smaller sibling macro gives a read arc of
5.9 to 7.8 ns, which would leave no half-cycle read at all. Timing figures
of the SRAM read paths are therefore estimates.
