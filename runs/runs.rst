Runs
====

One row per run that decided something. Slack is at the slow corner with 5% OCV and the setup uncertainty, in ns. Hold is the worst hold slack over both corners. Runs before the clock tree use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (clk_core)
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - r01
     - 0a1a216
     - detailed placement, NCAND = 4
     - +0.11
     - 0
     - not judged
     - 
     - 
     - 78,479
     - 1,121,199
     - ``r01_first_synthesis.rst``
   * - r02
     - c1c9997
     - detailed placement, NCAND = 3
     - +0.433
     - 0
     - -0.546 (ideal clocks)
     - 
     - 
     - 73,275
     - 1,065,156
     - ``r02_ncand3_place.rst``
   * - r03
     - 7bf29ba
     - GDS, stock clock tree
     - -2.121 (flow's extraction)
     - -118.14
     - -0.126 (fast, flow's extraction)
     - 0
     - 0 (router)
     - 79,040
     - 1,209,203
     - ``r03_first_route.rst``
   * - r04
     - f160cdc
     - clock tree with the skew schedule (stopped in global routing)
     - +0.294 (placement parasitics)
     - 0
     - +0.049 (fast)
     - 
     - 
     - 
     - 1,162,985
     - ``r04_tree_hook.rst``
   * - r05
     - 9734bb6
     - clock tree (routing in progress)
     - +0.659 (placement parasitics)
     - 0
     - +0.050 (fast)
     - 
     - 
     - 
     - 1,155,363
     - ``r05_readout_stage.rst``
   * - r06
     - 0d8030f
     - GDS (base variant), closure base on a new machine
     - -6.017 (sign-off)
     - -467.5 (sign-off)
     - -0.190 (fast, sign-off)
     - 0
     - 0 (router)
     - 75,974 (after the tree)
     - 1,173,719
     - ``r06_closure_base.rst``
   * - r06 eco
     - 51240ea, 2d48bb1
     - ECO round 1 on r06, GDS, whole sign-off run (release 1.0)
     - -1.683 (sign-off)
     - -15.09 (sign-off)
     - met (both modes, every corner)
     - 0
     - 0 (router); sign-off DRC and LVS pass
     - 
     - 1,174,951
     - ``r06_closure_base.rst``
   * - r06 eco2
     - (not committed; see the record)
     - ECO round 2 on r06, GDS, sign-off timing checks only
     - -1.027 (sign-off)
     - -1.224 (sign-off)
     - met, output hold -0.009 at 17 outputs
     - 0
     - 0 (router)
     - 
     - 
     - ``r06_closure_base.rst``
   * - r07
     - 70adeb2
     - GDS (base variant), clock trunk with regional taps, sign-off timing checks
     - -2.985 (sign-off)
     - -93.91 (sign-off)
     - -0.075 (fast, sign-off)
     - 0
     - 0 (router)
     - 77,022
     - 1,179,410
     - ``r07_clock_trunk.rst``
   * - r07 eco
     - 4a87404
     - ECO round 1 on r07, GDS, whole sign-off run
     - -1.307 (sign-off)
     - -8.18 (sign-off)
     - met (both modes, every corner)
     - 0
     - 0 (router); sign-off DRC and LVS pass
     - 77,285
     - 1,183,680
     - ``r07_clock_trunk.rst``
   * - r08
     - 1f99d2c
     - GDS (base variant), readout out of the column channels, split spine tree, sign-off timing checks
     - -2.910 (sign-off)
     - -245.3 (sign-off)
     - +0.060 (sign-off); recovery -0.072 (slow)
     - 0
     - 0 (router)
     - 78,059
     - 1,200,444
     - ``r08_readout_strip.rst``
   * - r09
     - 17e8665
     - global routing, stopped (no convergence); fitted wire estimates, whole readout in the east strip
     - -0.589 (tree, estimates)
     - -1.08 (tree, estimates)
     - +0.116 (tree, estimates)
     - 24,833 at iteration 20
     - 
     - 80,908
     - 1,268,407
     - ``r09_fitted_estimates.rst``
   * - r09b
     - 936d34b
     - GDS (variant r09b), fitted estimates with r08's readout placement, sign-off timing checks; ECO round 1 run but never judged
     - -0.508 (sign-off)
     - -1.968 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (router)
     - 78,739
     - 1,215,604
     - ``r09b_fitted_estimates.rst``
   * - r10
     - f60aae1
     - GDS (variant r10), beat select split by bank (RTL), sign-off timing checks
     - +0.592 (sign-off)
     - 0 (sign-off)
     - +0.032 (sign-off)
     - 0
     - 0 (router)
     - 78,988
     - 1,209,846
     - ``r10_beat_slices.rst``
   * - r10 ECO
     - e5b4dd8
     - ECO round 1 (variant eco) with the SRAM input step, whole sign-off run: SIGNOFF PASS
     - +0.437 (sign-off)
     - 0 (sign-off)
     - +0.017 (sign-off)
     - 0
     - 0 (router)
     - 79,053 (sign-off)
     - 1,210,150 (sign-off)
     - ``r10_beat_slices.rst``
   * - r11 ECO
     - c4783c0
     - release 1.1 candidate: r10's routed base (rebuilt byte for byte from a clean checkout), ECO round 1 with the hold step (variant eco_c), whole sign-off run: SIGNOFF PASS
     - +0.437 (sign-off)
     - 0 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0 (router)
     - 79,062 (sign-off)
     - 1,210,283 (sign-off)
     - ``r11_release_candidate.rst``
   * - r12
     - a87528a
     - release 1.1: make signoff from a clean checkout (stopped once from outside and resumed), SIGNOFF PASS, and SIGNOFF PASS with --release; layout equal to r11
     - +0.437 (sign-off)
     - 0 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0 (router)
     - 79,062 (sign-off)
     - 1,210,283 (sign-off)
     - ``r12_release.rst``
   * - r13
     - 80b4140
     - sizing of the release 1.2 levers on r11, no new layout
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r13_sizing.rst``
   * - r14
     - 0338e7d
     - global routing, release 1.2 levers (shared insert, gated groups, buf_8 leaves, shared ties)
     - +0.48
     - 0
     - +0.12
     - 0
     - 
     - 65,914
     - 1,112,710
     - ``r14_levers_grt.rst``
   * - r15
     - bd185cd
     - global routing, r14 with the zone gates in the spine (reverted)
     - +0.40
     - 0
     - 
     - 0
     - 
     - 65,885
     - 1,112,294
     - ``r14_levers_grt.rst``
   * - r17
     - 3190eff
     - tree with the base raised after legalization (trackers +0.130 to +0.163 ns, SRAM -0.359 ns); recover-power and buf_4 repeater trials
     - +0.279 (tree)
     - 
     - +0.120 (tree)
     - 
     - 
     - 
     - 1,110,052 (tree)
     - ``r17_cts_base.rst``
   * - r18a
     - bd8e65b
     - global routing, buf_4 long-wire repeaters and power recovery
     - +0.260
     - 0
     - +0.120
     - 0
     - 
     - 65,880
     - 1,092,897
     - ``r18_recovery.rst``
   * - r18b
     - 27a12bd
     - global routing, r18a with the tree balanced on Metal4's clock wire values
     - +0.169
     - 0
     - +0.115
     - 0
     - 
     - 65,445
     - 1,085,730
     - ``r18_recovery.rst``
   * - r18
     - b2704ea
     - ECO round 1 and sign-off's whole run, release 1.2 candidate
     - +0.459
     - 0
     - +0.071
     - 0
     - 0
     - 65,688
     - 1,088,350
     - ``r18_recovery.rst``
   * - r19
     - a7e53c0
     - release 1.2: make signoff from a clean checkout, SIGNOFF PASS, and SIGNOFF PASS with --release; layout equal to r18
     - +0.459 (sign-off)
     - 0 (sign-off)
     - +0.071 (sign-off)
     - 0
     - 0 (router)
     - 65,688 (sign-off)
     - 1,088,350 (sign-off)
     - ``r19_release.rst``
   * - r20
     - 40e97cb
     - release 1.3 ECO on r19's final database, taps on far, critical and full nets; every sign-off check but rebuilt run, goals and frozen fail
     - +0.250 (sign-off)
     - 0 (sign-off)
     - +0.076 (sign-off)
     - 0
     - 0 (router)
     - 66,130 (sign-off)
     - 1,094,475 (sign-off)
     - ``r20_eco.rst``
   * - r21
     - 06c408e
     - release 1.3 ECO as r20 with taps on critical and full nets only (17); sign-off of frozen, placement, parasitics, slack, power and goals
     - -0.152 (sign-off)
     - -0.152 (sign-off)
     - +0.075 (sign-off)
     - 0
     - 0 (router)
     - 66,078 (sign-off)
     - 1,093,900 (sign-off)
     - ``r21_fewer_taps.rst``
   * - r22
     - 25acfd2
     - release 1.3 candidate: r20's ECO with each new flop in the shortest chain of its clock; whole sign-off SIGNOFF OPEN (goals), own checks pass
     - +0.385 (sign-off)
     - 0 (sign-off)
     - +0.065 (sign-off)
     - 0
     - 0 (sign-off)
     - 66,134 (sign-off)
     - 1,094,500 (sign-off)
     - ``r22_candidate.rst``
   * - r23
     - not committed (an earlier form of 888fe47)
     - ECO stage: next state mapped flat, 783 start cells downsized; goals missed, sign-off not run
     - +0.372 (stage estimate)
     - 
     - +0.071 (stage estimate)
     - 0
     - 
     - 66,025
     - 1,090,540
     - ``r23_resize.rst``
   * - r24
     - not committed (an earlier form of 888fe47)
     - ECO stage: registered compare, estimates in place of taps, 1,129 start cells downsized; whole sign-off SIGNOFF FAIL (slack, slew), goals met
     - -0.090 (sign-off)
     - -0.154 (sign-off)
     - +0.063 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,984 (sign-off)
     - 1,088,700 (sign-off)
     - ``r24_estimates.rst``
   * - r25
     - 888fe47
     - release 1.3 candidate: r24 with parasitics read back after repair, a guarded downsizing and term cells kept at their registers; whole sign-off passes every check but the stale pending rows and record, own checks pass
     - +0.005 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,984 (sign-off)
     - 1,088,800 (sign-off)
     - ``r25_candidate.rst``
   * - r26
     - 9143a33
     - release 1.3: one ``make signoff`` from a clean checkout rebuilt release 1.2 and the ECO (r25's layout bit for bit); SIGNOFF PASS on both configurations and with ``--release``, own checks pass
     - +0.005 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,984 (sign-off)
     - 1,088,800 (sign-off)
     - ``r26_release.rst``
   * - r27
     - 53ed627
     - release 1.3's layout (r26's build) judged with the patched copy's runs extended by saturating frames; SIGNOFF PASS, mutant 32 caught (28 of 30)
     - +0.005 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,984 (sign-off)
     - 1,088,800 (sign-off)
     - ``r27_bench.rst``
   * - r28
     - f788384
     - release 1.4 candidate: the read-back gates on release 1.3's final database (4 cells added, 161 nets rerouted); whole sign-off run of ``narwhal_hst-readback`` failed only the fault check (its clean copy lacked files over 1 MB); with commit 1ce5476's configuration SIGNOFF PASS, own checks pass
     - +0.005 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,997 (sign-off)
     - 1,088,892 (sign-off)
     - ``r28_candidate.rst``
   * - r29
     - 1e7d996
     - release 1.4: ``make signoff`` of a clean checkout rebuilt r28 bit for bit; SIGNOFF PASS for releases 1.4 and 1.3, own checks pass, SIGNOFF PASS with ``--release``
     - +0.005 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,997 (sign-off)
     - 1,088,892 (sign-off)
     - ``r29_release.rst``
   * - r30
     - 03b8c53 and the diode stage
     - the SRAM input diodes in release 1.3's stage: release 1.3 rebuilt with them passes the strict antenna check and gives SIGNOFF PASS; release 1.4 rebuilt on it misses setup by 4.7 ps on one endpoint
     - +0.005 (release 1.3), -0.005 (release 1.4, sign-off)
     - -0.005 (release 1.4)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off, release 1.3)
     - 65,986 (release 1.3, sign-off)
     - 
     - ``r30_sram_diodes.rst``
   * - r31
     - fce7eb4 (stage), a9e9353 (sign-off)
     - four resizes in release 1.4's stage, chosen by ``scripts/resize_probe.tcl``: release 1.4 rebuilt on release 1.3's layout with the diodes gives SIGNOFF PASS (33 passed) and passes the strict antenna check
     - +0.152 (release 1.4, sign-off)
     - 0
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,999 (sign-off)
     - 1.0889e+06 (sign-off)
     - ``r31_resize.rst``
   * - r32
     - cef790e
     - release 1.5: ``make signoff`` of a clean checkout on a new machine; SIGNOFF PASS for the hand-off layout and release 1.3's stage under it, own checks pass (strict antenna check: no gate over 220 on either GDS), SIGNOFF PASS with ``--release``
     - +0.152 (sign-off)
     - 0 (sign-off)
     - +0.060 (sign-off)
     - 0
     - 0 (sign-off)
     - 65,999 (sign-off)
     - 1,088,910 (sign-off)
     - ``r32_release.rst``
