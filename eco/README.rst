.. ==========================================================================
.. README.rst  The 90 MHz timing revision of orthite_hdr
.. ==========================================================================

=====================================
Orthite-HDR 90 MHz timing revision
=====================================

1. Revision
===========

The base block is signed off at 86 MHz (``clk_core`` at 11.627 ns). The
90 MHz revision runs ``clk_core`` at 11.111 ns with the same setup
uncertainty of 0.349 ns, and is made by a timing ECO on the routed base.
The RTL, the netlist function, the floorplan, the macros, the pins, the
power grid and the clock tree are those of the base. A round may only
size cells, add buffers and legalize the new and resized cells, and all
rounds together may touch at most 5% of the base's instances.

No RTL or test patch is needed, so this folder holds no patch. The base
was synthesized and placed against 10.555 ns for this revision, and it
already meets 11.111 ns at sign-off.

2. Round
========

A round is ``flow/eco.tcl``, run on the base's ``final.odb``. It times the
base at 11.111 ns with the base's extracted parasitics at the slow and fast
corners, and repairs slew, capacitance and fanout, then setup, then hold
(functional and shift paths). Clock nets, the cells that drive them and
every register are kept out of the repair. After the repair every
unchanged cell is locked while the new and resized cells are legalized,
and only the nets on those cells lose their wires and are routed again.
Fill, supply connection, the router's DRC check and extraction of the
three corners follow.

The repair keeps the margins in the following table over the extracted
slack.

==============  ========  ===================================================
Margin          Value     Reason
==============  ========  ===================================================
Setup           0.030 ns  rerouted nets are extracted again at sign-off
Hold            0.030 ns  as for setup, at the fast corner
==============  ========  ===================================================

3. Targets
==========

The round's targets are listed in the following table. The include line
``-include flow/eco.mk`` in the Makefile makes them available. Each takes
``BUILD`` for the base's build folder and writes to ``$(BUILD)/eco/``.

====================  ======================================================
Target                Result
====================  ======================================================
``eco``               ``eco.odb``, ``eco.def``, ``eco.v``, SPEF of three
                      corners, ``before.txt``, ``after.txt`` and
                      ``touched.txt``, which fails above 5%
``eco-gds``           ``eco.gds``
``eco-eq``            equivalence of ``eco.v`` with the base's ``final.v``,
                      registers paired one to one, in ``eq/``
``eco-signoff``       sign-off of the revision (``ECO_CHECKS`` limits the
                      checks), in ``signoff/``
``eco-signoff-base``  slack, electrical and clock checks of the base at
                      11.111 ns, in ``signoff_base/``
``eco-report``        instances touched and timing before and after
====================  ======================================================

The sign-off configuration is ``signoff/orthite_hdr_eco.toml``. It takes
the base's limits and implementation entries, runs the functional mode at
11.111 ns, holds ``period_ns`` to 11.111 as a goal, and compares the
layout with the base's ``final.def`` in its ``[frozen]`` table (logic,
clock tree, ports, pins, pin order, outline, and met5 and via4, which
carry only the grid). Its ``build`` entry selects the base's build folder
and ``layout`` the layout under check.

4. Rounds
=========

Each round has a run record in ``runs/``. The rounds so far are listed in
the following table.

=======  ==========================  ===============  ======================
Round    Record                      Instances        Result
=======  ==========================  ===============  ======================
1        ``r04_eco_round1.rst``      0 of 48,490      no repair needed
=======  ==========================  ===============  ======================

5. Frozen check of an unchanged layout
======================================

Sign-off refuses to compare a layout with itself, so the ``frozen`` check
ends in an error when a round changes nothing, as round 1 does. The
instance count of ``eco-report`` and the paired equivalence of ``eco-eq``
then show that the revision is the base. The row
``orthite_hdr_eco:frozen`` in ``signoff/pending`` must give that reason
until a round changes the layout.
