.. ==========================================================================
.. runs.rst  Table of the layout and sign-off runs
.. ==========================================================================

================
Orthite-HDR runs
================

Every run that decided something is listed in the following table with
its own record. Slack is at ss_100C_1v60 against the period named, hold at
ff_n40C_1v95. Placement and global-route figures use estimated
parasitics, later stages extracted ones. Area is the standard-cell area
without fill and taps.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 8 9 9 8 10 10

   * - Run
     - Stage reached
     - Period
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Record
   * - R01
     - placement, scan
     - 11.627 / 11.111
     - +1.138 / +0.622
     - 0
     - +0.314 (ideal)
     - 0
     - ..
     - 380,116
     - ``r01_trial_placement.rst``
   * - R02
     - routed, GDS
     - 11.627 / 11.111
     - +1.187 / +0.878
     - 0
     - +0.142
     - 0
     - 0
     - 491,599
     - ``r02_first_route.rst``
   * - R03
     - whole sign-off
     - 11.627
     - +1.233
     - 0
     - +0.137
     - 0
     - 8
     - 491,599
     - ``r03_signoff_s1.rst``
   * - R04
     - ECO round 1
     - 11.111
     - +1.024
     - 0
     - +0.121
     - 0
     - 0
     - 498,502
     - ``r04_eco_round1.rst``
   * - R05
     - whole sign-off, PASS
     - 11.627
     - +1.479
     - 0
     - +0.121
     - 0
     - 0
     - 498,502
     - ``r05_signoff_s2.rst``
   * - R06
     - both revisions signed off (base PASS)
     - 11.627 / 11.111
     - +1.089 / +0.779
     - 0
     - +0.101
     - 0
     - 0
     - 494,612
     - ``r06_signoff_s3.rst``
   * - R07
     - whole sign-off, base at its own clock
     - 11.627 / 11.111
     - +0.350 / -0.217 (flow)
     - 0 / -1.126
     - +0.125
     - 0
     - 0
     - 492,908
     - ``r07_base_own_clock.rst``
   * - R08
     - ECO rounds 1 to 3, revision sign-off
     - 11.111
     - -0.109
     - -0.409 (flow)
     - +0.125
     - 0
     - 0
     - 492,934
     - ``r08_eco_rounds.rst``
   * - R09
     - release run, clean checkout (base PASS)
     - 11.627 / 11.111
     - +0.350 / -0.109
     - 0 / ..
     - +0.125
     - 0
     - 0
     - 492,908
     - ``r09_release.rst``
   * - R10
     - global route (18 placement trials), routed (4)
     - 11.627 / 11.111
     - +0.340 / -0.176 (flow, kept trial)
     - 0 / -1.135 (flow)
     - ..
     - 0 kept; 4 to 14,766 with regions
     - ..
     - ..
     - ``r10_fft_placement.rst``
   * - R11
     - release run, clean checkout (both PASS)
     - 11.627 / 11.111
     - +0.637 / +0.151
     - 0 / 0
     - +0.129
     - 0
     - 0
     - 485,439
     - ``r11_release.rst``
   * - R12
     - power check on the rebuilt release 1.1
     - 11.627
     - +0.504 (flow)
     - 0
     - ..
     - ..
     - ..
     - 485,439
     - ``r12_power_and_tree.rst``
   * - R13
     - clock tree trials, routed (23 trials, 5 region sizes)
     - 11.627 / 11.111
     - +0.112 to +0.842 / -0.404 to +0.326 (flow)
     - ..
     - ..
     - 0
     - ..
     - ..
     - ``r13_tree_trials.rst``
   * - R14
     - record run of the gated netlist, base sign-off PASS, stopped
     - 11.627
     - +0.622
     - 0
     - +0.061
     - 0
     - 0
     - 488,928
     - ``r14_record.rst``
   * - R15
     - release 1.2 candidate, routed; power, clocks, slack, electrical
     - 11.627 / 11.111
     - +0.497 / +0.100 (flow, after ECO)
     - 0 / 0
     - +0.073
     - 0
     - ..
     - 498,383
     - ``r15_candidate.rst``
   * - R16
     - record run, both revisions signed off; sizing trials
     - 11.627 / 11.111
     - +0.497 / +0.223
     - 0 / 0
     - +0.073
     - 0
     - 0
     - 498,383
     - ``r16_record.rst``
   * - R17
     - release run from a clean checkout, both revisions signed off
     - 11.627 / 11.111
     - +0.497 / +0.223
     - 0 / 0
     - +0.073
     - 0
     - 0
     - 498,383
     - ``r17_release.rst``
   * - R18
     - trunk trial, routed; power, clocks, slack, electrical
     - 11.627 / 11.111
     - +0.528 / +0.119
     - 0 / 0
     - +0.081
     - 0
     - ..
     - ..
     - ``r18_trunk_trial.rst``
   * - R19
     - record run of the candidate after release 1.2, both revisions SIGNOFF PASS
     - 11.627 / 11.111
     - +0.528 / +0.119
     - 0 / 0
     - +0.081
     - 0
     - 0
     - 496,904
     - ``r19_candidate_record.rst``
   * - R20
     - record run of release 1.3: base with spare cells, 90 MHz revision, stepping B by metal ECO, all SIGNOFF PASS
     - 11.627 / 11.111
     - +0.607 / +0.138
     - 0 / 0
     - +0.069
     - 0
     - 0
     - 528,783
     - ``r20_record.rst``
   * - R21
     - release run of release 1.3 from a clean checkout, base, 90 MHz revision and stepping B SIGNOFF PASS, DEFs as R20's
     - 11.627 / 11.111
     - +0.607 / +0.138
     - 0 / 0
     - +0.069
     - 0
     - 0
     - 528,783
     - ``r21_release.rst``
   * - R22
     - stepping B's directed window on every compare bit; its bench, gate-level, RTL, coverage and mutant checks PASS on release 1.3's layout
     - 11.627
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
     - ``r22_compare_faults.rst``
   * - R23
     - compact floorplan from counts on the routed 1.3 base; four trials at placement and global route, one failed by one track
     - 11.627 / 11.111
     - +0.789 / +0.273
     - 0 / 0
     - +0.082
     - 0
     - 0
     - ..
     - ``r23_compact_floorplan.rst``
   * - R24
     - record run of the compact base and its 90 MHz revision, both SIGNOFF PASS; port buffers mended
     - 11.627 / 11.111
     - +0.904 / +0.448
     - 0 / 0
     - +0.085
     - 0
     - 0
     - 514,073
     - ``r24_compact_record.rst``
   * - R25
     - release run of release 1.4 from a clean checkout, all five layouts SIGNOFF PASS with ``--release``, DEFs as R20's and R24's
     - 11.627 / 11.111
     - +0.904 / +0.448 (compact)
     - 0 / 0
     - +0.085 (compact)
     - 0
     - 0
     - 514,073 (compact)
     - ``r25_release.rst``
   * - R26
     - bench runs of the five faults on release 1.4's RTL and on the mended RTL; no layout
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
     - ..
     - ``r26_fault_tests.rst``
   * - R27
     - layout trials of the mended RTL on both outlines, to routed layouts and the 90 MHz rounds
     - 11.627 / 11.111
     - +0.432 / +0.093 (block, flow)
     - 0 / 0
     - ..
     - 0
     - 0
     - ..
     - ``r27_fault_layouts.rst``
   * - R28
     - record run of release 1.5 from a clean checkout, all five layouts SIGNOFF PASS
     - 11.627 / 11.111
     - +0.522 / +0.206
     - 0 / 0
     - +0.070
     - 0
     - 0
     - 548,467
     - ``r28_record.rst``
