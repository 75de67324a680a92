.. ==========================================================================
.. README.rst  ECOs of orthite_hdr
.. ==========================================================================

=================
Orthite-HDR ECOs
=================

Two layouts are made from the routed base by ECO: the 90 MHz timing
revision (sections 1 to 4), which keeps the base's function, and stepping
B at 86 MHz (section 5), a metal-only change of function on the base's
spare cells. The compact derivative's 90 MHz revision is made from its
own base by the same round (section 6).

1. Revision
===========

The base block is signed off at 86 MHz (``clk_core`` at 11.627 ns), and
every layout stage of the base times ``clk_core`` at that period;
synthesis times the revision's 11.111 ns (specification, section 5). The 90 MHz revision runs ``clk_core`` at 11.111 ns with the same
setup uncertainty of 0.349 ns, and is made by timing ECO rounds on the
routed base. The RTL, the netlist function, the floorplan, the macros, the
pins, the power grid and the clock tree are those of the base. A round may
size cells, add buffers, copy gates, swap like pins and move cells to legal
places, and all rounds together may touch at most 5% of the base's
instances, fill, tap and decap cells left out.

No RTL or test patch is needed for the revision; the patches in
``stepping_b/`` belong to stepping B.

2. Rounds
=========

A round is ``flow/eco.tcl``, run by make on the layout and extraction of
the round before it (round 1 on the base's ``final.odb`` and its SPEF),
in a folder of its own, ``$(BUILD)/eco/roundN``. It times the layout at
11.111 ns with extracted parasitics at the slow and fast corners, and
repairs slew, capacitance and fanout, then setup, then hold (functional
and shift paths). Clock nets and the cells that drive them are always
kept out of the repair; the moves that each round allows are set in the
script's ``round_moves`` table. After the repair every unchanged cell is
locked while the new and resized cells are legalized, and only the nets
on those cells lose their wires and are routed again. Fill, supply
connection, the router's DRC check and extraction of the three corners
follow.

``ECO_ROUNDS`` lists the rounds that make the revision (``1 2`` for the
block, ``1`` for the compact derivative); the last of them is copied to
``$(BUILD)/eco/``, where the GDS, the views, the equivalence check and the
sign-off read it.

The repair keeps the margins in the following table over the extracted
slack.

==============  ========  ===================================================
Margin          Value     Reason
==============  ========  ===================================================
Setup           0.250 ns  sign-off has read up to 0.1 ns less than the flow's
                          extraction (R06, R07); at 0.150 ns the round kept
                          no change on the base of release 1.5 (R27), as at
                          0.100 ns on the 1.3 base (R20)
Hold            0.030 ns  as for setup, at the fast corner
==============  ========  ===================================================

The rounds run so far are listed in the following table. Each has a run
record in ``runs/``.

=======  ==================================  ==========  =====================  =================
Round    Moves                               Touched     Setup at 11.111 ns     Kept
=======  ==================================  ==========  =====================  =================
1 (1.5)  sizing and buffering, registers     17 of       +0.146 to +0.158 ns    yes, the revision
         and clock tree held                 54,225      (flow), run R27
                                             (0.031%)
1 (1.3)  sizing and buffering, registers     10 of       +0.058 to +0.108 ns    release 1.3
         and clock tree held                 52,808      (flow), run R20
                                             (0.019%)
1        sizing and buffering, registers     92 of       -0.195 to +0.100 ns    yes, release 1.2
         and clock tree held                 48,320      (flow); +0.223 ns
                                             (0.19%)     (sign-off), run R17
=======  ==================================  ==========  =====================  =================

The 1.3 base, with its spare cells, meets 11.111 ns by +0.058 ns on the
flow's extraction and by +0.091 ns at sign-off before any round. At the
0.100 ns margin the round's repair tried ten resized cells for +0.048 ns,
judged them not worth their area and kept none, so the revision was the
base itself, which the sign-off's ``frozen`` check refuses ("frozen.start
is the final layout itself"); rounds 2 and 3 kept no change either. At
0.150 ns round 1 keeps those ten cells (run R20). Release 1.2 rebuilt the
base with the regional clock tree; its base
reads -0.195 ns at 11.111 ns on the flow's extraction, and round 1
resizes 92 cells to +0.100 ns, which sign-off reads as +0.223 ns with
hold at +0.073 ns (runs R16, R17; ``frozen`` passed, and the round is
proved equal to the base by ``make eco-eq``). The setup margin is now the
base's own 0.100 ns: on a gated trial base that met 11.111 ns by
+0.055 ns, release 1.1's 0.030 ns margin left the round nothing to
repair, and the revision would have been the base itself, which the
sign-off's ``frozen`` check refuses (run R14). In release 1.1, round 1
resized 7 of 46,627 instances from -0.012 ns
(``runs/r11_release.rst``). Rounds 2 and 3 were not run
on this base. After release 1.2 the round's setup repair
changes the cells of failing paths alone: on the base of trial R18 the
whole-design sizing of release 1.2 touched 2,769 instances (5.73%), and
the limited repair resized 67 (0.14%) and met 11.111 ns by 0.119 ns at
sign-off (``runs/r18_trunk_trial.rst``). On release 1.0's base, round 1 resized 22 of 48,601
instances and left the revision 0.109 ns short on a ripple carry of the
radix-8 twiddle multiplier, and rounds 2 and 3 changed no cell
(``runs/r08_eco_rounds.rst``).

3. Targets
==========

The round's targets are listed in the following table. The include line
``-include flow/eco.mk`` in the Makefile makes them available. Each takes
``BUILD`` for the base's build folder and writes to ``$(BUILD)/eco/``.

=====================  ======================================================
Target                 Result
=====================  ======================================================
``eco``                each round of ``ECO_ROUNDS`` in ``roundN/``, with its
                       ``before.txt``, ``after.txt`` and ``touched.txt``
                       (the round's own count, then the running count
                       against the base, which fails above 5%); the last
                       round copied to ``eco.odb``, ``eco.def``, ``eco.v``
                       and the SPEF of three corners
``eco-gds``            ``eco.gds``
``eco-views``          LEF, Liberty of three corners and SDC by mode at
                       11.111 ns
``eco-eq``             equivalence of ``eco.v`` with the base's ``final.v``,
                       registers paired one to one, in ``eq/``
``eco-check-grid``     met1 rails, met4 straps and macro places against the
                       base (``check_grid.txt``)
``eco-signoff``        sign-off of the revision (``ECO_CHECKS`` limits the
                       checks), in ``signoff/``
``eco-signoff-base``   slack, electrical and clock checks of the base at
                       11.111 ns, in ``signoff_base/``
``eco-report``         instances touched and timing before and after, by
                       round
=====================  ======================================================

The sign-off configuration is ``signoff/orthite_hdr_eco.toml``. It takes
the base's limits and implementation entries, runs the functional mode at
11.111 ns, holds ``period_ns`` to 11.111 as a goal, and compares the
layout with the base's ``final.def`` in its ``[frozen]`` table (logic,
clock tree, ports, pins, pin order, outline, and met5 and via4, which
carry only the grid). Its ``build`` entry selects the base's build folder
and ``layout`` the layout under check.

4. Grid and macros
==================

Signal wires share met1 and met4 with the grid's rails and straps, and a
legal move may shift cells, so the sign-off's ``[frozen]`` layers cannot
hold those layers or the macros' places. ``scripts/check_grid_macros.py``
(``make eco-check-grid``) compares every special wire and via on met1 and
met4, net by net, and the master, status, place and orientation of every
SRAM between the base's and the revision's DEF. ``make
check-grid-selftest``, which CI runs, shows it failing on a copy of the
placed DEF with one macro moved by 10 um and on one with a met4 strap cut,
and passing on the DEF itself.

5. Stepping B
=============

Stepping B changes the function in metal alone (specification, section
10.1), so its layout keeps every cell of the routed base, fill and tree
included, in the same place and size. The change uses the spare groups
that the base carries (specification, section 11). The RTL, model, test
and design changes are patches in ``stepping_b/``, which ``make fix-src``
applies to a copy in ``build/orthite_hdr_fix/src``, so the base's sources
stay those of stepping A. ``make fix-synth`` synthesizes the copy as the
base is synthesized, and ``make fix-changed`` compares the two netlists
by equivalence, register by register, and lists the registers whose next
state differs: the five bits of ``u_warp_blend.horizontal_sat`` and bits
1 and 0 of ``u_regs.read_data``.

The patch is ``stepping_b/patch.v``, the function placed between the
base's next-state nets of those registers and their D pins, and
``stepping_b/patch_gates.v``, the same function mapped by hand onto spare
gates, which ``make fix-patch-eq`` proves equal to it. The ECO runs in
three steps.

1. ``flow/metal_eco.tcl`` opens the routed base, finds the registers and
   the APB inputs by query, refuses a patch whose registers are not those
   of ``fix-changed``, and takes for each patch gate the free spare of its
   kind that gives the least wire, weighted five times on a base net and
   again by the weakness of its driver, and twice on a patch net that a
   ``nor2_2`` drives. Two gates of one kind change spares where that
   shortens both. A patch net whose far load lies more than 150 um from
   its driver (80 um behind a ``nor2_2``) gets an even number of spare
   inverters along its path, each within reach of the one before and
   nearer the load. Where the inverters nearby are taken, a spare
   ``nand2_2`` with its inputs joined serves as one. The spares' inputs leave the
   tie net, the D pins leave the old next-state nets, and the touched
   nets are listed. No wire changes here.
2. ``flow/metal_route.tcl`` reads that layout as DEF in a session of its
   own, turns every other net into special wiring shape for shape, which
   the router only avoids, routes the touched nets on met1 to met4 with
   antenna cures by metal bridges alone, and writes them out.
   ``scripts/splice_def.py`` puts their wiring into the patched layout,
   every other line unchanged.
3. ``flow/metal_finish.tcl`` checks antennas and the router's rules,
   writes the database, netlist and SPEF of three corners, and stops if a
   pin of a rerouted net reads over 0.45 ns of slew at the slow corner,
   10% under the limit, because sign-off has read slews up to 9% above
   this extraction.

The result on the base of release 1.5 (run R28) is given in the
following table, beside that of release 1.3 (run R20).

======================================  ==================================  ==================================
Figure                                  Release 1.5                         Release 1.3
======================================  ==================================  ==================================
Patch gates, repeaters                  29, 12                              29, 20
Spare cells used                        41 of 6,222                         49 of 6,222
Nets rerouted                           90                                  99
Wire of the rerouted nets               6,544 um (met3 3,935, met4 1,714)   7,018 um (met3 4,098, met4 1,987)
Cells added, removed, moved, resized    0                                   0
Front-end layers and li1 against base   identical (own check, R28)          identical
======================================  ==================================  ==================================

The patch loads the buffered nets of ``apb_paddr``, ``apb_psel`` and
``apb_pwrite``, the next-state nets of the registers that it changes and
the outputs of ``diff_long``. The base gives the drivers of those nets
drive 4 (``patch_port_buffers``, ``patch_registers`` and
``patch_sources`` in ``flow/settings.tcl``), so that the patch's load
keeps their slew under 0.45 ns.

The targets of stepping B are given in the following table. The Makefile
includes them from ``flow/stepping_b.mk``, ``flow/metal_eco.mk`` and
``flow/spare_checks.mk``.

=========================  ==================================================
Target                     Result
=========================  ==================================================
``fix-src``                the patched copy and its ``design.json``
``fix-synth``              the copy's synthesized netlist, the equivalence
                           reference of stepping B's sign-off
``fix-changed``            the registers that the change alters
``fix-patch-eq``           the patch gates against the patch's function
``fix``                    ``build/orthite_hdr_fix/layout/final.def`` with
                           its database, netlist and SPEF
``fix-gds``                the GDS
``fix-views``              LEF, Liberty of three corners and SDC by mode
``fix-endpoints``          slack at the changed registers, base and stepping B
``fix-picture``            the spares used and the rerouted wires
``fix-check-grid``         met1 rails, met4 straps and macros against the base
``check-gds-front``        the front-end layers against the base's GDS
``check-fix-targets``      ``nets_rerouted`` of the sign-off against the
                           touched nets, and no clock net among them
``fix-signoff``            the sign-off of stepping B
``fix-compare-faults``     both parts of the directed run on copies whose
                           full-scale compare ignores one bit, each of which
                           must fail
=========================  ==================================================

The sign-off configuration is ``signoff/orthite_hdr_fix.toml``. Its design
file is the patched copy's, so the bench, coverage and mutants run on
stepping B, and ``equiv`` compares the layout with the copy's synthesized
netlist. Its ``[frozen]`` table keeps the base's layers (the same cells
in the same places), the clock tree, ports, pins, pin order, outline, and
met5 and via4.

6. Compact revision
===================

``orthite_hdr_compact_eco`` is made from the routed compact base by the
round of section 2, run as ``make compact-eco`` with the build folder
``build/orthite_hdr_compact``, and checked by ``compact-eco-eq``,
``compact-eco-check-grid`` and its sign-off configuration
``signoff/orthite_hdr_compact_eco.toml``, which freezes the compact base
as ``orthite_hdr_eco.toml`` freezes the block's.

The compact base meets 11.111 ns by +0.273 ns on the flow's extraction
before any round (+0.389 ns at sign-off on a build of the base before its
port buffers were mended, run R24), so at the block's setup margin of
0.150 ns the round found nothing to repair, touched no instance and wrote
a layout equal to its base byte for byte, which sign-off's ``frozen``
check refuses ("frozen.start is the final layout itself"). The compact
settings therefore give the round a setup margin of 0.350 ns, the
smallest of those tried at which it changes cells, as the block's margin
was chosen in run R20. The trials were made on that earlier build, which
met 11.111 ns by +0.296 ns, and are given in the following table.

==========  ========  =========================
Margin      Touched   Setup at 11.111 ns (flow)
==========  ========  =========================
0.150 ns    0         +0.296 ns, unchanged
0.350 ns    9         +0.339 ns
0.450 ns    17        +0.400 ns
0.550 ns    46        +0.461 ns
==========  ========  =========================

On the compact base of release 1.5, round 1 at 0.350 ns resizes 91 of
51,329 instances (0.177%) and lifts setup at 11.111 ns to +0.113 ns on
the flow's extraction; it is the compact revision, which sign-off reads
at +0.190 ns (runs R27, R28). On release 1.4's compact base the same
round resized 14 instances (run R24). Rounds 2 and 3 were not run on
these bases.
