r11: the release 1.1 candidate
==============================

Release 1.1 is meant to be the layout of r10 after its ECO round, rebuilt by one ``make signoff`` from a clean checkout, with four changes that the hand-off needs. The RTL, the floorplan, the flow up to the routed base and the targets are those of r10. The candidate layout was built and judged in full, but the release run itself did not finish, so release 1.1 is not tagged yet (see the last sections).

Changes
-------

Crossing exceptions in the shift mode
   ``crossings.sdc`` found its endpoints by fanout from every register of the launch clock, lockup latches included, so the scan inputs that follow a lockup latch fell under the 8 ns bound and the hold false path in both modes. The sets now take only the D pins of the lanes' synchronizers and C0 registers, and the constraints stop if a functional crossing reaches a pin outside the lanes or finds none. Counted on r10's final netlist:

   .. list-table::
      :header-rows: 1

      * - set
        - mode
        - before
        - after
      * - ``tdc_to_core``
        - func
        - 172 D, 7 SCD
        - 172 D
      * - ``tdc_to_core``
        - shift
        - 168 D, 7 SCD
        - 168 D
      * - ``core_to_tdc``
        - both
        - 20 D, 7 SCD
        - 20 D

   In the shift mode the 14 scan inputs now keep their hold check, with at least +20.06 ns, since the latches pass the data half a test period after the launching edge. The functional mode still times them, though the scan enable is held low: without an exception they missed setup by up to 1.757 ns between the unrelated functional clocks. ``func.sdc`` therefore bounds them as a crossing of their own (8 ns, no hold), which the flow also reads, so the flow's exceptions equal r10's in effect. Before the chains are stitched that set is empty, and the exception is then left out, since an empty ``-to`` list would widen it to every path from the clock. Sign-off counts 16 exceptions and 15,010 excepted endpoints of 45,726 (r10: 12 and 15,038). The integration notes give the count of each exception in each mode.

Hand-off constraints that stand alone
   ``make views`` writes ``func_CORNER.sdc`` and ``shift_CORNER.sdc`` for the slow, typical and fast corners (``scripts/views_handoff_sdc.tcl``). Each names, for every port budget, the register clock pin that ``at_mean_arrival`` chose on the layout at that corner, propagates the clocks itself and sources only ``crossings.sdc`` beside it. One file per corner is needed because the pin differs by corner (``clk_core``: ``u_bank1/u_fine/c5_data[1]`` slow, ``u_bank0/u_fine/rd_capture_odd[10]`` typical, ``u_cfg_regs/mask_high[83]`` fast, on r10). On r10 the chosen pins equal the ones in sign-off's own timing reports for every mode and corner, with the same arrivals to 1 fs. ``make views-sdc-check`` reads the slow files in plain sta with the views' netlist and slow SPEF and compares their port budgets with those of the project's constraints, read with the sign-off installation's ``sdc.tcl`` on the routed database. It fails on a copy that still sources that file and on a copy with the fast corner's reference pin.

Makefile dependencies
   The ECO round depended order-only on the phony ``base``, so ``make views`` ran the base's finish stage and its GDS merge each time. The round now depends on the base's ``5_route.odb`` and ``6_final.odb``, which the flow's own rules keep current without merging the GDS again, and on a content stamp of the ECO's scripts and constraints. Sign-off in ``make signoff`` has a line of its own, so ``make -n signoff`` prints it without running it (tried on the r10 build folder), and the stage stamps only report under ``make -n``.

Hold margin into bank 3's coarse SRAM
   The ECO's hold repair, traced with ``set_debug_level RSZ repair_hold 3`` on r10's base, found four SRAM inputs under its 0.08 ns margin and inserted a buffer for each, then closed the pass with none::

      [DEBUG RSZ-repair_hold] repair end u_bank3/u_coarse/u_sram/u_macro/B_DIN[3] hold_slack=0.018 setup_slack=6.066
      [DEBUG RSZ-repair_hold]  u_bank3/u_coarse/c5_data[3]$_DFF_PN0_/Q hold_slack=0.027/0.018 setup_slack=2.334/3.821 fanouts=1
      [DEBUG RSZ-repair_hold]  insert u_bank3/u_coarse/hold31215
      ...
      [DEBUG RSZ-repair_hold] inserted 0
          final |       0 |       0 |            0 |    +0.0% |   0.087 |   0.000 | u_lane1/flush_delay[0]$_DFF_PN0_/SCD

   The pin's setup slack against the early SRAM clock is 6.07 ns, so setup did not stop the repair, and the delay cell it picked was never the limit. OpenROAD's hold repair backs a buffer out again when its driver's slew grows by more than a fifth or the design's worst setup slack falls below the setup margin, and it then sets its insertion count to zero, which ends the pass. The worst setup slack stayed at +0.554 ns, so the slew rule applied. Which of the four drivers tripped it was not traced. The nets it restores come back under new names, so sign-off's parasitics no longer reach them (read_spef: ``u_bank0/u_fine/_3242_ not connected to net u_bank0/u_fine/c5_addr[3]``), and on their placement estimates its final line read +0.087 ns on another endpoint while B_DIN[3] kept +0.017 ns at sign-off.

   The fix is in the ECO script. After the repair it reads sign-off's parasitics again and puts a dlygate4sd2_1 in front of every endpoint still under the margin that has at least 1 ns of setup slack. A first form of the step crashed (signal 11 in ``Path::vertex``), because a setup query between path reads left the paths stale; it was caught by a trial ECO before the release run reached its ECO. In r11's ECO the step mended nine SRAM inputs::

      ECO hold: u_bank3/u_coarse/u_sram/u_macro/B_DIN[3] at 0.018 ns, setup 6.066 ns, delay cell in front
      ECO hold: u_bank2/u_coarse/u_sram/u_macro/A_ADDR[4] at 0.019 ns, setup 5.637 ns, delay cell in front
      ...
      ECO hold: u_bank2/u_coarse/u_sram/u_macro/A_ADDR[7] at 0.077 ns, setup 5.218 ns, delay cell in front
      ECO hold: 9 endpoints mended

   At sign-off B_DIN[3] now has +0.133 ns. The smallest hold margin is +0.074 ns, into bank 2's coarse A_ADDR[1], which the ECO read at +0.086 ns before its reroute.

Builds
------

The release run, ``make signoff NUM_CORES=6 SIGNOFF_JOBS=7`` from a clean checkout of commit c4783c0 with an empty build folder, started at 21:54. Its routed base (``base/5_route.odb``) came out byte for byte equal to r10's, and the sign-off extraction that starts its ECO equal to r10's after the SPEF header. It was stopped during its ECO, for two reasons. The ``views-build`` rule of that commit named the hand-off SDCs in a list that was set after the rule, so the views would have lacked them and the own check would have failed on the missing files (fixed in commit be872d0). And the run, with a ``--release`` run after it, could not have ended before the work was handed over. An earlier start of the same run at commit 1b480e9 had been stopped after 36 minutes, when a trial ECO crashed in the first form of the hold step.

The candidate's layout was built in the working build folder instead: the ECO of commit c4783c0 (6 threads) on r10's routed base, which is the release run's base, as variant ``eco_c``. It was judged by a whole sign-off run (``signoff run signoff/narwhal_hst.toml -D variant=eco_c -j 7``), and its views were built with the rule of be872d0 and checked by ``make own-checks`` on that run's output.

The whole sign-off run on ``eco_c`` ended in::

   SIGNOFF PASS narwhal_hst: 31 passed; not applicable: frozen, levels, faults
   figures: ... cell_area_um2=1.2103e+06 wire_length_um=4.4228e+06 power_mw=112.34 period_ns=8.333
            setup_slack_ns=0.43732 hold_slack_ns=0.074269 timed_endpoints=45726 exceptions=16 excepted_endpoints=15010

Its record check passed against ``runs/signoff.csv``. DRC took 107 minutes beside other runs. ``make own-checks`` on that run's output, with the candidate's views, passed every check and failed every bad input as it must::

   GDS EXTENT CHECK PASSED: every layer of narwhal_hst lies inside (0,0;2328.48,1663.2)
   scan shift: PASS, 8 chains
   PASS  hold       537 hold buffers, 8753 um2 of 1209951 um2 standard cells (0.72%), limit 8%
   CLOCK CHECK PASSED
   LEF CHECK PASSED
   LIBERTY CHECK PASSED
   HANDOFF SDC CHECK PASSED func slow
   HANDOFF SDC CHECK PASSED shift slow

The hold line is from the clock check of commit ca93186, which counts the ECO's delay cells; the check as it ran in ``make own-checks`` read 528 buffers (0.71%). The clock tree figures equal r10's to the picosecond. The release run's own ECO, stopped after its hold step, printed the same 38 ``ECO`` lines as ``eco_c``, including the nine mended endpoints.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 after ECO round 1
     - r11 (``eco_c``)
   * - setup WNS, slow corner
     - +0.437 ns
     - +0.437 ns
   * - hold WNS, fast corner
     - +0.017 ns (bank 3 coarse B_DIN[3])
     - +0.074 ns (bank 2 coarse A_ADDR[1]); B_DIN[3] +0.133 ns
   * - placed cells
     - 79,053
     - 79,062
   * - cell area
     - 1,210,150 um2
     - 1,210,283 um2
   * - hold buffers (clock check)
     - 528, 0.71%
     - 537, 0.72%
   * - power, typical corner
     - 112.3 mW
     - 112.3 mW
   * - worst SRAM input slew, slow corner
     - 0.506 ns
     - 0.506 ns
   * - exceptions, excepted endpoints
     - 12, 15,038
     - 16, 15,010
   * - sign-off
     - SIGNOFF PASS, 30 passed (with --record)
     - SIGNOFF PASS, 31 passed

.. image:: r11_eco.png
   :alt: routed layout of r11 after its ECO round, cells coloured by unit

Not run or not checked
----------------------

- The release run did not finish, so no ``make signoff`` at the candidate's commit gave a verdict, no ``--release`` run was made on the candidate layout, and ``v1.1`` is not tagged.
- ``signoff run --release`` was run on r10's layout with the new constraints (``-j 8``) and ended in ``SIGNOFF PASS narwhal_hst: 31 passed; not applicable: frozen, levels, faults``, with 16 exceptions and 15,010 excepted endpoints.
- ``runs/signoff.csv`` was renewed only for the exception figures (``--only exceptions --record`` on r10); the hold slack moved within the 2% of the period that the record check allows, so it was not renewed.
- The slew rule in OpenROAD's hold repair is read from its source, not traced in this build.
