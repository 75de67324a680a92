.. ==========================================================================
.. r01_trial_placement.rst  First placement with scan at full size
.. ==========================================================================

=====================================
R01 First placement with scan chains
=====================================

1. Run
======

The first full-size netlist (32,970 cells at FFT_WIDTH 16, synthesized at
10.555 ns) was placed on the floorplan derived from it, with scan flops
swapped in after the floorplan and nine chains stitched by location after
global placement (``make place``). Timing was read at ss_100C_1v60 with
placement parasitics, ideal clocks, 5% derates and the setup uncertainty of
0.349 ns.

2. Results
==========

The outline and the placed timing are given in the following table.

=========================================  =======================
Figure                                     Value
=========================================  =======================
Core                                       3351.100 x 2094.400 um
Die                                        3411.820 x 2132.480 um
Utilization on the floorplan, with scan    45.96%
WNS / TNS at 11.627 ns                     +1.138 / 0 ns
WNS / TNS at 11.111 ns                     +0.622 / 0 ns
Hold, ideal clocks                         +0.314 ns
Global route estimate                      0 overflow
Static drop estimate                       0.66% per rail
Scan chains                                8 x 827 and 183 flops
=========================================  =======================

The worst endpoints by unit at 11.111 ns were ``u_fft`` (+0.622 ns, stage 1
butterfly), ``u_regs`` (+0.860 ns, from ``sts_ready``), ``u_cross_power``
(+0.861 ns), ``u_row_reader`` (+0.864 ns) and ``u_peak`` (+0.869 ns)::

    unit                   endpoints  failing   slack ns  worst endpoint
    u_cross_power               2733        0      0.861  u_cross_power.read_index[9]
    u_fft                       3506        0      0.622  u_fft.u_stage1.delay_im[0][15]
    u_peak                       846        0      0.869  u_peak.den_x[16]
    u_row_reader                1305        0      0.864  u_row_reader.weight_high[16]

3. Decision
===========

Placed slack at 11.627 ns is far inside 5% of the period, and at 11.111 ns
it exceeds the 0.556 ns that the RTL freeze asks for, so no RTL change was
made for timing. The figures use ideal clocks and are checked again after
the clock tree and routing (R02). Synthesis keeps its 10.555 ns target so
that the frozen netlist has room for the 90 MHz revision.
