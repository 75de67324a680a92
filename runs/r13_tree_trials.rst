.. ==========================================================================
.. r13_tree_trials.rst  Trials of the clk_core tree
.. ==========================================================================

===================================
R13 Trials of the clk_core tree
===================================

1. Method
=========

Every trial below starts from the placement of release 1.1's netlist
(trials 1 to 14) or of the netlist with the gated register banks of
section 5 of the specification (trials 15 to 21), and changes only the
clock tree stage and what follows it. Each is judged after the tree on
placement estimates with the slow extraction rules (late arrival, 5%
derate, at the registers of ``clk_core``), and the promising ones after
routing on the flow's extraction, by the clock report's mean and spread
(midway between early and late arrival, as the own clock check reads
them) and by the sign-off's power check alone. Setup is at ss_100C_1v60
on the flow's extraction, at 11.627 and 11.111 ns. R07's trials B to H
moved the pin and hung the unit gates on a branch of their own; none of
the trials here moves a pin.

2. Trials on the netlist of release 1.1
=======================================

Release 1.1 (trial A) reaches the registers at 5.957 ns on estimates,
5.378 ns extracted, with a spread of 0.274 ns and 139.97 mW. The
``regional`` trials copy each unit clock gate into the regions of at
most N of its registers before the tree builder runs
(``flow/clock_regions.tcl``); the ``designed`` trials build the whole tree
by script (``flow/clock_tree.tcl``).

=====  =============================================  =========  ==============  =======  ======
Trial  Change against release 1.1                     Estimate   Extracted mean  Power    Cells
                                                      ns         / spread ns     mW
=====  =============================================  =========  ==============  =======  ======
A      none                                           5.957      5.378 / 0.274   139.97      737
1      regional, N = 300                              4.605      ..              ..          781
2      1 with inverters offered                       5.157      ..              ..          718
3      1 with ``clkbuf_8`` at the leaves              4.928      4.538 / 0.370   140.61      ..
4      regional, N = 100, ``clkbuf_8`` leaves         6.922      ..              ..          ..
5      designed: own trunk clustered from the         7.019      ..              ..        1,310
       registers up, 900 um taps
6      own root and centre buffer, builder below      5.238      ..              ..          795
       on the listed nets only
7      designed: leaves, region drivers, taps, one    4.792      ..              ..        1,216
       root wire; regions padded to the latest
8      ``buf`` cells in place of ``clkbuf``, N = 150,  4.266      3.852 / 0.388   143.38      973
       gates copied by the builder too
9      8 without the builder's gate copies            4.261      3.803 / 0.303   141.20      726
10     9 with ``clkbuf_16`` leaves                    ..         4.108 / 0.237   141.76      ..
11     ``clkbuf`` cells, N = 150, no copies           ..         5.230 / 0.336   139.97      ..
12     8 with a skew limit of 0.150 ns                5.469      ..              ..          947
13     N = 80 or 60                                   5.501,     ..              ..        1,241
                                                      4.687
14     power-driven placement (8's tree)              ..         3.696 / 0.303   143.74      ..
=====  =============================================  =========  ==============  =======  ======

Three findings decided the rest. A ``clkbuf_16`` stage takes 0.42 to
0.58 ns at ss whatever its load, a ``buf_16`` stage some 0.05 ns less, so
the count of levels sets the insertion. Trees that bring the gates down
to the registers are shallow but clock more cells on every edge: trial 8
copies the gates into 454 leaf drivers and costs 3.4 mW more. A tree
drawn by script (trials 5 to 7) loaded its upper stages with 0.5 to
0.6 pF of wire and took 0.8 to 1.3 ns a stage; the builder's short
stages were faster. Trial 9's tree, unit gates copied per region, ``buf`` cells and
the builder's topology below, is the one carried on.

3. Trials on the gated netlist
==============================

The gated netlist was placed again, so the tree builder met other sinks.
Trials 15 to 21 used the gated RTL before review finding R5-5 was fixed;
the netlist as released differs in the settings gate's enable and in
names.

=====  =============================================  ==============  =======  ===========
Trial  Tree                                           Extracted mean  Power    Setup ns
                                                      / spread ns     mW       11.627/11.111
=====  =============================================  ==============  =======  ===========
15     builder, as release 1.1                        5.384 / 0.367   138.22   +0.842/+0.326
16     builder with ``buf`` cells                     4.165 / 0.407   138.77   +0.207/-0.309
17     16 with the builder's gate copies              4.695 / 0.324   138.85   +0.460/-0.056
18     regional, N = 300                              5.110 / 0.274   138.65   +0.439/-0.077
19     regional, N = 150 (trial 9's tree)             4.049 / 0.325   140.11   +0.707/+0.191
20     19 without timing-driven balancing             6.668 / 0.650   ..       +0.229/-0.287
21     19 with early leaves delayed on estimates      4.066 / 0.337   ..       +0.561/+0.045
       after the tree and at global route
22     21 with early sinks delayed on the routed      4.069 / 0.286   139.87   +0.561/+0.045
       wires
23     15 with the balancing steps of 22              5.391 / 0.266   138.41   +0.564/+0.048
=====  =============================================  ==============  =======  ===========

The early tail of every tree was a few leaves and SRAM clock pins that
the estimates of the tree and global-route stages read 0.08 to 0.15 ns
later than extraction does. A last step on the routed wires
(``flow/clock_balance.tcl``) extracts the routed base at the slow corner
and delays every leaf and SRAM clock pin more than 0.080 ns early, with
no sink made later than the latest register. On the netlist as released
it took the spread from 0.408 to 0.291 ns; a first version that placed
an SRAM pin's delay buffer at the macro's origin fitted no delay there.

The tree builder's result moves by up to 0.3 ns of insertion and 0.14 ns
of spread with small changes of its input, so the region size was tried
again on the released netlist, with all three balancing steps.

======  ==============  ===========
N       Extracted mean  Setup ns
        / spread ns     11.627/11.111
======  ==============  ===========
100     4.534 / 0.241   +0.629/+0.113
120     3.916 / 0.369   +0.304/-0.212
150     4.259 / 0.291   +0.488/-0.028
200     4.069 / 0.291   +0.316/-0.200
250     4.011 / 0.379   +0.112/-0.404
======  ==============  ===========

N = 150 was kept for the gated netlist (run R14). When that netlist was
taken back (run R14, section 2), the region size was tried once more on
release 1.1's netlist with the same flow; the builder tree of release 1.1
is in the last row.

=======  ==============  ===========
N        Extracted mean  Setup ns
         / spread ns     11.627/11.111
=======  ==============  ===========
100      4.199 / 0.251   +0.234/-0.282
150      5.114 / 0.274   +0.227/-0.289
200      4.100 / 0.261   +0.321/-0.195
300      4.027 / 0.290   +0.291/-0.225
builder  4.924 / 0.316   +0.323/-0.193
=======  ==============  ===========

N = 200 is kept for release 1.2: its spread leaves the most room under
the tree target among the shallow trees, and its setup slack is the best.

4. A fault found on the way
===========================

The early-leaf step of release 1.1 matched register pins by name, and
the database writes the brackets of bus bits with escapes that the timer
leaves out, so it saw only the registers without a bus index: 7 leaves
of release 1.1 were delayed, where 19 to 68 qualify. The step now matches
both spellings and takes every cell that drives registers, clock gates
included, as a leaf.

A probe cell (``probec_p_8``), whose supply pins lie on met3 to met5 only,
was picked once as a repair buffer and left unpowered; the placement's
drop analysis stopped on it. Probe cells of both kinds are now kept out
of synthesis and layout.
