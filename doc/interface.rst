.. ==========================================================================
.. interface.rst  Ports, protocols and registers of Orthite-HDR
.. ==========================================================================

===================================
Orthite-HDR interface specification
===================================

1. Overview
===========

Orthite-HDR is a flat block (``orthite_hdr``) with two clock domains. The
pixel input, the HDR output and the tile status run on ``clk_core``. The
register interface runs on ``clk_apb``, which is asynchronous to
``clk_core``. Every output is driven from a flip-flop.

2. Ports
========

The ports are listed in the following table. The south-edge order of the
pixel, HDR and status pins is given in the pin-order table
(``flow/pin_order.csv``), which is part of this specification.

=================  =====  =======  ==========  ==========================================
Port               Dir    Width    Clock       Function
=================  =====  =======  ==========  ==========================================
clk_core           in     1        ..          Core clock, 86 MHz (90 MHz revision)
clk_apb            in     1        ..          Register clock, 50 MHz
rst_core_n         in     1        async       Core reset, active low
rst_apb_n          in     1        async       Register reset, active low
pix_valid          in     1        clk_core    Input beat valid
pix_ready          out    1        clk_core    Input beat accepted when both are 1
pix_ref            in     12       clk_core    Reference (long exposure) pixel
pix_alt            in     12       clk_core    Alternate (short exposure) pixel
pix_first          in     1        clk_core    First beat of a window
pix_last           in     1        clk_core    Last beat of a window
hdr_valid          out    1        clk_core    HDR pixel valid
hdr_ready          in     1        clk_core    HDR pixel accepted when both are 1
hdr_data           out    16       clk_core    Linear HDR pixel
hdr_first          out    1        clk_core    First pixel of a tile
hdr_last           out    1        clk_core    Last pixel of a tile
sts_valid          out    1        clk_core    Status beat valid
sts_ready          in     1        clk_core    Status beat accepted when both are 1
sts_data           out    32       clk_core    Tile status (section 5)
apb_paddr          in     12       clk_apb     Byte address
apb_psel           in     1        clk_apb     Select
apb_penable        in     1        clk_apb     Access phase
apb_pwrite         in     1        clk_apb     Write
apb_pwdata         in     32       clk_apb     Write data
apb_prdata         out    32       clk_apb     Read data
apb_pready         out    1        clk_apb     Always 1 (no wait states)
apb_pslverr        out    1        clk_apb     Error response
scan_en            in     1        ..          Scan shift enable, 0 in functional mode
scan_mode          in     1        ..          Test mode, 0 in functional mode
scan_in            in     9        ..          Scan chain inputs
scan_out           out    9        ..          Scan chain outputs
=================  =====  =======  ==========  ==========================================

A transfer on a valid/ready interface takes place in every ``clk_core``
cycle in which valid and ready are both 1. A valid output, once asserted,
holds its data until the transfer. ``pix_ready`` may rise and fall without
``pix_valid``.

3. Window protocol
==================

3.1 Normal windows
------------------

A window is the 40 x 40 neighbourhood of one 32 x 32 tile, sent as 1,600
beats in raster order. Beat ``b`` carries row ``b / 40`` and column
``b mod 40`` of both exposures. The first beat has ``pix_first`` set and the
1,600th has ``pix_last`` set. The central 32 x 32 (rows and columns 4 to 35)
is the tile that is merged.

Windows are admitted one at a time. ``pix_ready`` rises for a new window
only when all of the following hold:

* the core is out of reset and has taken the settings since its own reset
  and since the last register reset (section 6.3),
* ``CTRL.enable`` is 1,
* one of the two pixel buffers is free,
* the engine can take the window's row pass within 480 cycles, or is idle.

The last condition paces admission so that the row pass runs while the
window is still arriving. Once a window has started, ``pix_ready`` stays 1
until its last beat, except in the cases of section 3.2.

3.2 Malformed windows
---------------------

A window ends at its 1,600th beat or earlier on one of the events below.
The outcomes are given in the following table.

=======================================  =============================================  ==============
Event                                    Outcome                                        Status flag
=======================================  =============================================  ==============
``pix_first`` on beat 1 to 1,599         The current window ends. The rest of it is     short
                                         filled with zero beats while ``pix_ready`` is
                                         0, then the marked beat starts the next
                                         window.
``pix_last`` on beat 0 to 1,598          The window ends with that beat and is          short
                                         completed with zero beats.
``pix_first`` and ``pix_last`` together  The window starts and ends on that beat.       short
No ``pix_last`` on beat 1,599            The window ends at beat 1,599.                 none
Beats with no window open                Accepted and dropped until the next            surplus
                                         ``pix_first``.
=======================================  =============================================  ==============

A tile built from a short window is merged like any other, with zero pixels
in the filled part. An early ``pix_first`` is held in the input stage with
the settings in force when it was accepted, and starts its window once the
other pixel buffer is free and the pacing condition holds. ``CTRL.enable``
is not checked again for a held beat. The surplus flag is reported in the status beat of the
next window that starts. Both flags also set sticky bits in ``STICKY``.

4. HDR output
=============

Each tile gives 1,024 pixels in raster order of its central 32 x 32, with
``hdr_first`` on the first and ``hdr_last`` on the last. Tiles leave in the
order of their windows. A tile's first pixel follows its window's last beat.
``hdr_data`` is linear, on the long exposure's scale,
with a range of 16 bits. The arithmetic is given in the data path arithmetic
chapter.

5. Tile status
==============

One status beat is offered for each tile, after the tile's last HDR pixel
has been accepted. Up to two beats are held when ``sts_ready`` is 0, after
which the next tile waits. The fields are given in the following table.

=======  ==========  ===========================================================
Bits     Field       Meaning
=======  ==========  ===========================================================
9:0      shift_x     Horizontal shift of the alternate image, 1/16 pixel, signed
19:10    shift_y     Vertical shift of the alternate image, 1/16 pixel, signed
20       ghosted     Shift beyond 4 pixels on either axis, so the warp used none
21       short       The window was short and was completed with zero beats
22       surplus     Beats were dropped before this window started
23       no_peak     The correlation surface had no positive peak, shift is 0
31:24    sequence    Tile number since the core reset, from 0, modulo 256
=======  ==========  ===========================================================

The shift is that of the alternate image against the reference: a feature
at ``x`` in the reference lies at ``x + shift_x / 16`` in the alternate.

6. Registers
============

6.1 Register map
----------------

The registers are 32 bits wide and are reached through APB with no wait
states. They are listed in the following table.

=======  ========  ======  ===========  ===================================================
Offset   Name      Access  Reset        Fields
=======  ========  ======  ===========  ===================================================
0x000    ID        RO      0x4F485231   Block identifier (0x4F485232 in stepping B)
0x004    CTRL      RW      0x00000001   [0] enable: 0 holds off the start of new windows
0x008    RATIO     RW      0x00000100   [12:0] exposure ratio, unsigned 5.8
0x00C    GHOST     RW      0x00020040   [11:0] threshold, [19:16] slope shift
0x010    SAT       RW      0x00000F00   [11:0] saturation knee
0x014    STATUS    RO      ..           [0] core in reset, [1] settings transfer pending,
                                        [2] core busy: a window is being received, or a
                                        tile is in the engine or the warp; pixels and
                                        status beats waiting at the outputs do not count
0x018    STICKY    W1C     0x00000000   [0] short, [1] surplus, [2] ghosted, [3] no_peak
0x01C    TILES     RO      0x00000000   [15:0] status beats sent since the core reset
0x020    LAST      RO      0x00000000   Last status beat sent
=======  ========  ======  ===========  ===================================================

Unused bits read 0. A write to ``RATIO`` takes bits 12:0 and clamps them to
the range 0x100 to 0x1000 (1.0 to 16.0). A write to a read-only register
changes nothing and returns ``apb_pslverr`` = 0, except as sections 6.2 and 7
give. An access to any other offset reads 0, writes nothing and returns
``apb_pslverr`` = 1. ``STATUS.busy`` crosses through a synchronizer that the
register reset clears, so a read whose setup phase ends at one of the first
four ``clk_apb`` edges after the release of ``rst_apb_n`` returns it as 0.

6.2 Core registers
------------------

``STICKY``, ``TILES`` and ``LAST`` reflect the core. An access to them whose
setup phase ends while the core is in reset, or at one of the first two
``clk_apb`` edges after the core's synchronized reset ends, returns
``apb_pslverr`` = 1 and reads 0, and a write has no effect. ``STICKY`` is
cleared by either reset. ``TILES`` and ``LAST`` are cleared by the core reset
alone and keep their values across a register reset, so a read after the
release of ``rst_apb_n`` returns the values that the core last sent. Otherwise they are copies held on the register side
and updated through the clock-domain crossing after each status beat. A
read while a tile completes returns either the old or the new value, never a
mix. A write of 1 to a ``STICKY`` bit in the same cycle as a new event for
that bit leaves the bit set.

6.3 Settings
------------

``CTRL``, ``RATIO``, ``GHOST`` and ``SAT`` live on the register side. After
every write to one of them, after ``rst_apb_n`` is released and after the
core leaves reset, all four are sent to the core in one request and
acknowledge transfer. ``STATUS.pending`` is 1 from the write until the core
has acknowledged. After the core leaves reset, pending rises one ``clk_apb``
cycle after ``STATUS[0]`` falls and stays 1 until the resend is
acknowledged. The core admits no window until it has taken the settings
since its own reset and since the last register reset. Writes during a
transfer are sent in a further transfer.

The core samples the settings when a window's first beat is accepted and
keeps them with the window. A setting written during a tile therefore
takes effect from the first window that starts after the core has taken
it, and a tile is never merged with a mix of old and new settings.

7. Resets
=========

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. In test mode (``scan_mode`` = 1) the
synchronizers are bypassed. The behaviour of each reset alone is given in
the following table.

===============  ======================================================  =====================================================
Reset            Own domain                                              Other domain
===============  ======================================================  =====================================================
rst_core_n       Tiles in flight are lost. ``pix_ready``, ``hdr_valid``  Registers keep their values and resend the settings
                 and ``sts_valid`` are 0. Settings return to their       when the core leaves reset. Core registers answer
                 reset values and are not used until resent.             with ``apb_pslverr``. A transfer requested before
                                                                         the core leaves reset completes first, and a window
                                                                         may start with its values; settings written since
                                                                         are in force once ``STATUS.pending`` reads 0.
rst_apb_n        Registers return to their reset values.                 The core finishes the tiles it has, admits no new
                 ``apb_pready`` stays 1, and accesses are answered as    window until the reset values have been sent, and
                 the next table gives.                                   then uses them.
===============  ======================================================  =====================================================

The APB port answers accesses around the register reset as given in the
following table. Edges are rising edges of ``clk_apb``, counted from the
release of ``rst_apb_n``. An access during whose access phase ``rst_apb_n``
falls is refused as well. The registers leave reset after the second edge,
so a write before it would be lost and is refused, while a read returns the
reset values.

======================================  ===============================  ===============================
Setup phase ends                        Read                             Write
======================================  ===============================  ===============================
while ``rst_apb_n`` is low              ``apb_pslverr`` = 1, reads 0     ``apb_pslverr`` = 1, no effect
at the first or second edge             reset values                     ``apb_pslverr`` = 1, no effect
at the third edge or later              normal                           normal
======================================  ===============================  ===============================

Each reset must be held low for at least 4 cycles of ``clk_core`` and 4
cycles of ``clk_apb`` (80 ns with both clocks at their functional
frequency). That is enough for the other domain's synchronizer to see the
reset and abandon a transfer in progress. A domain sees a reset's release
at the second edge of its clock, where its synchronizer ends the reset. A
transfer can be presented in the first cycle after that edge, and is
accepted once the conditions of section 3.1 hold.

8. Test
=======

Scan shift runs with ``scan_mode`` = 1 and ``scan_en`` = 1, both clocks at
up to 25 MHz. The chains are listed in the integration notes. During a
capture cycle exactly one of the two clocks may pulse, because paths
between the domains are not timed for hold against each other.
