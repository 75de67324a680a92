.. ==========================================================================
.. r08_eco_rounds.rst  ECO rounds of the 90 MHz revision on the R07 base
.. ==========================================================================

=====================================================
R08 ECO rounds of the 90 MHz revision on the R07 base
=====================================================

1. Starting point
=================

The routed base of R07, closed at its own 11.627 ns, was timed at the
revision's 11.111 ns. On the flow's extraction the worst setup slack at
ss_100C_1v60, func, was -0.217 ns with a TNS of -1.126 ns on 14 endpoints
(9 in the FFT, 4 in the cross-power products, 1 in the row reader). The
sign-off's slack check on the same layout (``make eco-signoff-base``)
read -0.166 ns on 3 endpoints, 0.252 ns in all, hold +0.125 ns. Every
failing path is a ripple carry: full adders of the radix-8 twiddle
multiplier, the stage-5 butterfly and the cross-power products.

The worst path, ``u_fft.u_twiddle8.operand_re[0]`` to
``u_fft.u_twiddle8.low_re[20]``, was read stage by stage at sign-off:

- clock to Q of the launch register, 0.78 ns, and an inverter pair of
  0.38 ns that carries the register's bit over 514 um to the multiplier;
- an AND gate, then 14 full adders in a ripple carry. Eight of them pass
  a falling carry, at 0.72 to 0.77 ns each, and five a rising one, at
  0.35 to 0.41 ns; the last gives the sum, 0.93 ns;
- OCV on the unshared clock branches, net of the 0.395 ns reconvergence
  credit, costs about 0.12 ns on this path.

2. Rounds
=========

Each round ran ``flow/eco.tcl`` on the layout and extraction of the round
before it (``make eco ECO_ROUNDS="1 2 3"``). Clock nets and the cells that
drive them were held in every round.

Round 1 sized and buffered, with every register held. It resized 22
instances, 4 of which legalization also moved, and added, removed or
otherwise moved none; 78 nets were routed again. The sizes changed were:

=================================  =====
Change                             Cells
=================================  =====
``fa_2`` to ``fa_1``               4
``fa_1`` to ``fa_2``               3
inverters (7) and a clock buffer   8
used as a data buffer (1)
OAI, AOI, NOR and OR gates         7
=================================  =====

Round 2 also allowed register sizing, like-pin swaps, copies of gates and
of registers, and priced area low (``set_opt_config -area_per_period
20``), because the share of touched instances binds this revision, not
area. It changed no cell: the repair reported that every further step
gained less than it cost. A first run of round 2 found every register
still held by round 1's stored ``dont_touch``; the script now clears
stored holds at the start of each round, and the run was repeated with
the same result. By hand, on round 1's layout and extraction:

- ``fa_4`` and ``fa_1`` in place of each ``fa_2`` of the chain, one at a
  time: every one slower than ``fa_2`` (-0.32 to -0.65 ns at the end
  point);
- the launch register at ``sdfxtp_1``, ``_2``, ``_4`` and the capture
  register likewise: no gain (best -0.189 ns);
- the carry on pin A or B of a chain adder in place of CIN: -0.306 and
  -0.241 ns, against -0.182 ns;
- the chain's AND gate wired straight to the launch register, past its
  inverter pair (a trial of a bypass step in the round): routed and
  extracted, it hung 514 um of wire on the register and read -1.28 ns.

Round 3 also allowed legal moves of cells along late paths. It changed no
cell either. Rounds 2 and 3 gained nothing and were stopped, not
repeated: ``ECO_ROUNDS`` stays at 1, so the revision is round 1. A
repair that takes its own change back still removed the wires of about
1,000 nets it had tried; ``flow/eco.tcl`` now runs the router in every
round so that they are routed again.

3. Results
==========

==========================================  =================  =================
Figure                                      Base at 11.111 ns  Round 1
==========================================  =================  =================
Setup WNS, func, ss (sign-off)              -0.166 ns          -0.109 ns
Failing endpoints, their sum (sign-off)     3, 0.252 ns        2, 0.116 ns
Setup WNS and TNS, func, ss (flow)          -0.217, -1.126 ns  -0.182, -0.409 ns
Hold WNS, func and shift, ff (sign-off)     +0.125 ns          +0.125 ns
Setup WNS, shift, ss (sign-off)             +13.729 ns         +13.729 ns
Power, workload at 11.111 ns (estimate)     ..                 144.1 mW
Static drop (5 mW per SRAM, estimate)       ..                 0.53%
Instances touched, share of 48,601          ..                 22, 0.045%
DRC markers, LVS, router violations         ..                 0, clean, 0
==========================================  =================  =================

``make eco-eq`` proved round 1's netlist equivalent to the base's
register by register (``EQUIVALENT``, exit 0). ``make eco-check-grid``
found the met1 rails, met4 straps and the ten SRAMs as in the base. The
own checks on the revision's layout all passed (scan shift through nine
chains, four-state reset simulation, clock check with a spread of
0.280 ns at ss, targets). The whole sign-off of the revision gave::

    SIGNOFF FAIL orthite_hdr_eco (not signed off): 29 passed; failed: record;
    open: slack; not applicable: rebuilt, levels, faults

``frozen`` passed on the changed layout (22 resized, 4 moved, 358 nets
rerouted), so its old pending row, which blamed the command, is removed.
``record`` failed because ``runs/signoff.csv`` still held R06's
+0.779 ns; the release run records again. ``slack`` stands open in
``signoff/pending`` with its figure and cause.

4. Cause and what would close it
================================

The worst chain needs 0.11 ns that no allowed move gives. Synthesis at
the base's own period chose ripple carries that meet 11.627 ns with
+0.30 ns, and a timing ECO may size, buffer, copy and move but not build
a faster adder. Turning the chain's polarity, so that the eight slow
stages pass a rising carry (about 0.36 ns less each), or a carry-select
split would close it, but both change the logic, which the revision
keeps frozen. The revision therefore stays open at -0.109 ns.

5. Not checked
==============

- The SRAM read paths rest on the macro's typical view; their slack is an
  estimate.
- Rounds 2 and 3 were not signed off: they changed no cell.
