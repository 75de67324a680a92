.. ==========================================================================
.. design_review.rst  Findings on the plan and their coverage
.. ==========================================================================

=========================
Orthite-HDR design review
=========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. A second reading of the plan added cases R2-1 to
R2-3, a reading of release 1.0's placement and reports added R4-1 and
R4-2, a reading of release 1.1 added R5-1 to R5-4, and a reading of the RTL
change of release 1.2 against the old RTL added R5-5 to R5-7. A reading of
release 1.2 and of the flow after it added R6-1 to R6-3, and a reviewer
who had only the requirements, the specification and stepping B's
patches added R6-4 to R6-11. A reading of the plan of the compact
derivative added DR-17 to DR-19, and a reading of the repository R7-1.
Faults found in the RTL of release 1.4 are R8-1 to R8-5. Each finding is listed in the following table with its severity, the
fix and the test or run that covers it. The status column says whether that
test or run has been carried out on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 26 8 26 22 12

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A sustained stream took window n+1 at once and ran its row pass after
       its last beat, about 6,000 cycles of latency against 3,500.
     - Serious
     - Admission is paced: ``pix_ready`` opens 448 cycles before the engine
       can take the row pass, and the row reader follows the writes.
     - Bench run ``workload``: ``FIGURE latency_cycles`` (largest over
       every tile) and ``FIGURE cycles_per_tile``.
     - Passed: 3,259 cycles and 4,289 cycles per tile
   * - DR-2
     - Spectra banks in FS faced their read port away from the cross-power
       and peak, so 158 signals crossed a macro row.
     - Serious
     - Spectra banks are placed N.
     - Floorplan check in CI (orientation per instance), layout picture.
     - Passed: floorplan check, R01
   * - DR-3
     - A freeze gate of "within 5% of 11.111 ns" admits paths longer than
       the base period.
     - Serious
     - The RTL is frozen only when placed timing meets 11.111 ns with
       0.556 ns of positive slack at the slow corner.
     - Placement run at 11.111 ns recorded in runs/.
     - Met at placement: +0.622 ns (R01); routed +0.878 ns (R02)
   * - DR-4
     - A ratio written for the next frame blended the last tile of the old
       frame at the new ratio.
     - Serious
     - Settings are sampled at the accepted first beat and kept with the
       window's buffer for the row reader, warp and status.
     - Bench run ``settings``.
     - Passed
   * - DR-5
     - A window closed by an early ``pix_last`` hung the row reader, and a
       fixed count of 1,600 misframed every later window.
     - Serious
     - A window ends at 1,600 beats or an early ``pix_first``, short windows
       are filled with zero beats, surplus beats are dropped, all flagged.
     - Bench run ``framing``.
     - Passed
   * - DR-6
     - The west edge carries 105 pins, not 104.
     - Minor
     - Stated as 105.
     - Pin-side check in CI.
     - Passed: floorplan check, R01
   * - DR-7
     - Shift-mode uncertainty of ``clk_core`` was 0.349 ns where 3% of
       40 ns is 1.200 ns.
     - Minor
     - 1.200 ns for both clocks in shift.
     - Sign-off check ``sdc`` in mode shift.
     - Passed: sign-off sdc check, both modes
   * - DR-8
     - Equal die margins give an aspect of 1.594, not 1.6.
     - Minor
     - West and east margins are 1.6 times the south and north margins.
     - Floorplan check in CI (aspect within 0.5%).
     - Passed: die aspect 1.59993, R01
   * - DR-9
     - The engine takes one sample a cycle, so the cross-power cannot trail
       the column pass, and two reads of one spectra port could meet.
     - Minor
     - The cross-power feeds the first inverse pass. Z[k] and Z[-k] lie in
       different banks.
     - RTL assertion on every SRAM port (at most one requester a cycle),
       active in every bench run.
     - Passed in all ten runs
   * - DR-10
     - Read address pins of port 1 lie on the macro's east and south edges.
     - Minor
     - The read address takes a vertical gap.
     - Placed timing report of the read-address paths.
     - Read-address slack +6.354 ns at 11.111 ns (R02, an estimate)
   * - DR-11
     - The SRAM has a typical view only. A sibling macro's 100 C view gives
       5.9 to 7.8 ns for the falling-edge read.
     - Minor
     - None inside the sign-off model. The half-cycle read is listed as a
       model risk and its figures are estimates.
     - Specification, section on timing risks.
     - Listed
   * - R2-1
     - A reset of one domain alone left the core's settings and the
       register file different.
     - Serious
     - All settings are sent again after either reset. The core admits no
       window until it has them.
     - Bench runs ``core_reset`` and ``apb_reset``.
     - Passed
   * - R2-2
     - An early ``pix_last`` on the last window of a stream left the window
       open, with no status beat.
     - Serious
     - An accepted early ``pix_last`` ends the window, which is completed
       with zero beats and flagged short.
     - Bench run ``framing`` (last window of the run).
     - Passed
   * - R2-3
     - Scan capture with both clocks pulsing together has no hold check
       between the domains.
     - Serious
     - Each capture cycle pulses exactly one of the two clocks. The rule is
       in the interface specification and the integration notes.
     - Scan simulation script (capture procedure pulses one clock).
     - Rule stated; scan shift simulation prints it
   * - R4-1
     - The FFT pipeline crossed the middle macro row inside a logic stage:
       the radix-8 twiddle multiplier's operand registers stood south of
       the row and its product registers north of it, so the revision's
       worst path carried the crossing (-0.109 ns at 11.111 ns, R09).
     - Serious
     - Synthesis builds the arithmetic for 11.111 ns while every layout
       stage stays at 11.627 ns. After global placement every FFT
       pipeline cell that stands beyond a macro row from its loads moves to
       them, so the one crossing falls ahead of the input registers. The
       placement stage lists row crossings and stops on one inside the FFT
       pipeline after logic.
     - Crossing report of the placement stage (it stops the flow on the
       placement of release 1.0); run R10; sign-off of both revisions, run
       R11.
     - Passed: no crossing after logic in the FFT pipeline; results in R11
   * - R4-2
     - The verification report placed surviving mutant 110 in the
       cross-power unit; it lies in the transpose unit's clock-gate control
       (``cross_linger`` bit 2 stuck at 1).
     - Minor
     - Place corrected; the reason was read again in the cross-power RTL
       and holds: an idle unit that is clocked keeps its state.
     - Verification report, section 2.
     - Corrected
   * - R5-1
     - The ``clk_core`` tree was the tree builder's stock topology: three
       stages from the pin to the middle, the unit gates at levels 10 to 13
       with trees of their own stacked under them, free branches padded to
       match, 20 levels and 5.45 ns of insertion at ss (R11, R12).
     - Serious
     - Unit gates are copied per region of at most 200 registers and stand
       in their regions; the builder builds over the copies with buf cells;
       early leaves and SRAM pins are delayed after the tree, at global
       route and on the routed wires. The designed trees and other trials
       are recorded with their figures.
     - Runs R13 (trials), R14, R15, and R16 and R17 (whole sign-off of
       both revisions, SIGNOFF PASS); trunk trial R18.
     - Fixed in part: insertion 5.45 to 4.14 ns (R17), above the 4.0 ns
       target (pending row ``targets:clock_latency``); clock power rose
       (pending row ``targets:standard_cell_power``)
   * - R5-2
     - The block's power was given nowhere for the SoC beyond the total.
     - Serious
     - Power tables by kind of cell and by unit for both revisions from the
       sign-off's power check; the integration notes give the workload
       power and its breakdown.
     - Runs R12 and R16 (both revisions); ``make power-tables``.
     - Fixed
   * - R5-3
     - The integration notes gave a stale insertion delay (5.0 and 1.8 ns,
       R07).
     - Minor
     - The notes give the released layout's insertion at ss, tt and ff
       with its run.
     - Run R17.
     - Fixed
   * - R5-4
     - The specification's floorplan table described the plan, not the
       block.
     - Minor
     - The table gives the layout as released.
     - Specification, section 6.
     - Fixed
   * - R5-5
     - The gate of the settings registers took ``settings_take``, which the
       APB reset clears asynchronously through ``apb_running_core``, so a
       reset could cut a clock pulse short on 43 registers.
     - Serious
     - The gate's enable keeps only the synchronized terms
       (``settings_req_core & ~settings_ack_core``); ``settings_take``
       stays the registers' load condition.
     - Locked testbench (all runs); unit testbench ``tests/unit/top``.
     - Fixed in the change, which this release takes back (specification,
       section 9)
   * - R5-6
     - Four register-bank gates take their enables from input ports
       (``hdr_ready``, ``sts_ready``) within the cycle, and eight take the
       core reset, which reaches 804 loads before layout buffers it.
     - Minor
     - Timing of every gate enable is checked by sign-off after layout
       (clock-gating checks at both corners and in both modes).
     - Sign-off ``slack`` of the gated base, run R14.
     - Passed in R14 (+0.622 ns setup, +0.061 ns hold); the change is
       taken back in this release
   * - R5-7
     - The specification still named one gate per unit and ``scan_en`` on
       every test enable. The 17 register-bank gates take ``scan_mode``,
       which stays high in capture, so their enable logic is not tested by
       scan.
     - Minor
     - The specification describes the gates and the untested enable
       logic with the change.
     - Specification, sections 7 to 9.
     - Change taken back in this release; the specification records it
   * - R6-1
     - The base had no spare cells, so a late fix of any function needed
       every mask again.
     - Serious
     - 366 spare groups of 17 cells on a 100 x 108.1 um grid, placed and
       fixed after global placement; stepping B made by a metal-only ECO
       on them.
     - ``make check-spares``; sign-off of ``orthite_hdr_fix`` with
       ``frozen`` (base layers); ``make check-gds-front``; run R20.
     - Passed in R20 (record run)
   * - R6-2
     - The power row gave run R19's 45.59 mW as its best figure, though
       the lowest standard-cell power on a signed-off layout is release
       1.1's 42.23 mW.
     - Minor
     - The row gives 42.23 mW (run R12) as the best figure, with what
       limits it.
     - ``signoff/pending``.
     - Fixed
   * - R6-3
     - The region size of 200 registers per gate copy rested on the best
       row of one sweep whose rows moved by up to 0.3 ns with small input
       changes.
     - Minor
     - The specification derives the size from the leaves' fanout; the
       1.3 base reports insertion and spread at every corner again.
     - Specification, section 6; own clock check, run R20.
     - Passed in R20 (record run)
   * - R6-4
     - The 90 MHz revision, which the requirements place in the next
       stepping, does not carry stepping B's change.
     - Serious
     - Release 1.3 makes stepping B at 86 MHz only, as planned; the
       specification and the integration notes say which layout behaves
       how, and a 90 MHz layout of stepping B stays open.
     - Specification, section 10; integration notes.
     - Open on the block's outline; release 1.4's compact revision is
       stepping B at 90 MHz on the smaller die (run R24)
   * - R6-5
     - The specification named ``diff_sat`` as the changed register, while
       the RTL patch changes ``horizontal_sat`` from ``diff_long``.
     - Minor
     - Text corrected, with the reason for the later register; both are
       loaded in the same cycle and neither has an enable, so the outputs
       are the same.
     - ``equiv`` of stepping B against the patched RTL; bench of stepping
       B.
     - Passed (R20)
   * - R6-6
     - The patch's own comment claimed fewer groups than the gates need,
       and the repeaters that the ECO adds are outside the hand-mapped
       patch, so the patch's own proof does not cover them.
     - Minor
     - Comment corrected; the layout's netlist, repeaters included, is
       proved against the synthesized patched RTL by sign-off's
       ``equiv``.
     - ``make fix-patch-eq``; sign-off ``equiv`` of ``orthite_hdr_fix``.
     - Passed (R20)
   * - R6-7
     - A register's next-state net, sized for its old load, might break
       the slew limit once it also drives a spare 50 um or more away.
     - Serious
     - The ECO weighs wire on base nets by their drivers' strength and
       stops if a rerouted pin reads over 0.45 ns; trials at 0.49 and
       0.5002 ns (sign-off) were mapped anew.
     - ``flow/metal_finish.tcl``; sign-off ``electrical`` of
       ``orthite_hdr_fix``.
     - Passed in R20 (record run)
   * - R6-8
     - The ID change adds gates to the read data's next-state path of
       ``clk_apb``, whose slack was unknown.
     - Minor
     - Slack at the changed registers is reported before and after.
     - ``make fix-endpoints``; sign-off ``slack``, run R20.
     - Passed: +2.34 ns setup at the read data registers (flow, R20);
       sign-off slack passed
   * - R6-9
     - The directed tests leave gaps: knee 0 gives the same output in both
       steppings, pixels 4080 to 4094 do not test every upper bit of the
       compare on its own, and no read tests the write strobe's term of
       the ID decode.
     - Minor
     - The directed window holds eight or nine long pixels at 4095 - 2^k
       for every bit k, and the generator stops unless a compare that
       ignores any one bit changes the output. Knee 0 stays a control by
       design. The read data are defined only in a read transfer, so the
       write strobe's term is not observable on the bus; ``equiv`` proves
       it in the netlist against the patched RTL.
     - ``make fix-compare-faults`` (runs R22, R26): all twelve one-bit
       faults of the compare fail both parts of the directed run, ten of
       which passed on release 1.3's data.
     - Fixed after release 1.3
   * - R6-10
     - The 6,222 spares serve no function in stepping A, and the spare
       flops stand outside the scan chains with their clocks tied.
     - Note
     - Spares are layout cells for late changes, left out of the chains by
       name as planned; the RTL keeps every cell serving the function.
     - Own scan shift check of both layouts.
     - Accepted
   * - R6-11
     - The patched testbench fell back to the base's data folder when it
       could not find its own from its path.
     - Minor
     - It stops with an error instead.
     - Bench of ``orthite_hdr_fix`` (``make ci-fix``).
     - Fixed
   * - DR-17
     - The floorplan check held every layout to 46%, so it would either
       fail the compact derivative, which starts at about 55%, or, once
       loosened, stop holding the block.
     - Serious
     - The check takes each level's utilization, tolerance, aspect, frozen
       outline and die limit from the level's settings, and still holds
       ``orthite_hdr`` to the required 46.0%. The derivative's outline is
       its own, in specification section 12.
     - ``make compact-floorplan-selftest`` (a CI step): the compact
       floorplan read against the block's settings fails on utilization
       (55.14% against 46.0%) and outline, and passes against its own.
       ``make check-floorplan`` on both bases.
     - Fixed
   * - DR-18
     - A derivative closed directly at 11.111 ns would bypass the required
       method of an 86 MHz base and a 90 MHz timing ECO.
     - Serious
     - ``orthite_hdr_compact`` is closed at 11.627 ns at every layout stage,
       and ``orthite_hdr_compact_eco`` is made from its routed database by
       the block's ECO round at 11.111 ns, with the frozen check, the 5%
       count and equivalence against the compact base's netlist.
     - ``make compact-eco compact-eco-eq compact-eco-check-grid``; sign-off
       of ``orthite_hdr_compact_eco`` with ``[frozen]`` from the compact
       base (run R24).
     - Fixed
   * - DR-19
     - A power limit of 46.72 mW, the 1.3 revision's own figure, fails on
       that revision, and stepping B's netlist is 2.2% larger than
       stepping A's.
     - Minor
     - The limit is on the compact base at 86 MHz, 1.3 stepping B's
       44.69 mW plus 1%, so at most 45.1 mW; the compact revision's figure
       is reported beside the 1.3 revision's.
     - ``check-release-targets`` with ``--level compact`` after sign-off
       (run R24); seen to fail on the 1.3 revision's report (46.725 mW).
     - Fixed
   * - R7-1
     - Tags are not always carried by a clone of the repository, so a
       release named only by its tag could not be found in such a clone.
     - Minor
     - The README and the release notes give each release's commit beside
       its tag.
     - README, section 1; release notes.
     - Fixed
   * - R8-1
     - A DMA pause over a window's last rows let the warp start before the
       window ended. It read rows not yet written and shared port 0 of the
       pixel memory with the window's writes, and 5 to 58 of a tile's
       1,024 pixels were wrong.
     - Serious
     - The warp of a tile starts only once the window's last beat is
       written (``buf_full`` of its buffer). A tile's first pixel follows
       its window's last beat (interface specification, section 4).
     - Bench run ``pauses_and_reset_edges``, part ``long_pause``: random and shifted
       windows with pauses of 3,500 and 4,000 cycles before beat 1,500,
       fails on release 1.4 (run R26).
     - Fixed
   * - R8-2
     - ``pix_ready`` fell inside a window: before a late last beat, and
       after a first beat accepted in the cycle in which admission closed
       (``CTRL.enable`` taken as 0, or the register reset).
     - Minor
     - The next ``pix_ready`` counts the beat of the current cycle: the
       last slot closes the port only when a beat takes it, and an
       accepted first beat keeps it open.
     - Bench run ``pauses_and_reset_edges``, parts ``last_gap``, ``enable_take`` and
       ``reset_take``, fail on release 1.4 (run R26).
     - Fixed
   * - R8-3
     - APB accesses during the register reset were answered normally, and
       a write there was dropped without an error.
     - Minor
     - An access whose setup phase ends while ``rst_apb_n`` is low is
       refused in its access phase, and a write until the synchronized
       reset ends (interface specification, section 7). A read in the
       first two cycles after the release returns the reset values, as
       the existing reset runs require.
     - Bench run ``pauses_and_reset_edges``, part ``refused``, fails on release 1.4
       (run R26). Sign-off ``crossings`` lists the one-stage flop that
       qualifies the response, not verified by the check.
     - Fixed
   * - R8-4
     - ``TILES`` and ``LAST`` read 0 after a register reset until the
       core's snapshot came back, against the specification's rule that
       they survive it.
     - Minor
     - Both registers have no register reset. They are cleared while the
       core is in reset and keep their values across a register reset.
     - Bench run ``pauses_and_reset_edges``, part ``tiles``, fails on release 1.4
       (run R26).
     - Fixed
   * - R8-5
     - The settings hold register reloaded the reset values at every
       ``clk_apb`` edge of the register reset, while the core could still
       be taking it, so a window could take a mix of settings.
     - Serious
     - The hold register loads only outside the register reset, so it
       stays stable from request to acknowledge.
     - RTL assertion ``settings_hold_stable``, which fires on release
       1.4's register file in runs ``reset_sweep`` and ``pauses_and_reset_edges``
       (part ``hold``) (run R26).
     - Fixed
