r26: the release 1.3 run
========================

Release 1.3 is the layout of r25, the release candidate, rebuilt by one ``make signoff`` from a clean checkout of commit 9143a33 and judged again by ``signoff run --release`` on the same output. ``make signoff`` rebuilt release 1.2 (the variants ``base`` and ``eco``), then release 1.3's ECO stage on release 1.2's final database (the variant ``sat``, by ``make sat`` of the committed scripts), ran sign-off on both configurations side by side and the own checks on release 1.3's layout. Nothing in the RTL, the patch, the flow or the constraints changed after r25's stage commit 888fe47. Commit 9143a33 changed the views, the records and the documents.

Run
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 9143a3344ed07f932e4b5d474b43435f41750d91, cloned into an empty folder with no lock folder beside it, with ``build/`` linked to an empty folder
   * - command
     - ``make signoff NUM_CORES=6 SIGNOFF_JOBS=7`` (two sign-off runs of seven threads side by side)
   * - start, end
     - 14:03 UTC, 17:17 UTC
   * - wall time
     - 3 hours 14 minutes, uninterrupted; CI ran beside it for its first 8 minutes

From the dates of the stage results: synthesis took 2 minutes, the floorplan and placement 7, the tree 9, global routing 9, detailed routing 33 and the base's final report under a minute; release 1.2's ECO round (sign-off's parasitics of the base, repair, reroute, antenna rounds and GDS) 36; sign-off's parasitics of release 1.2 and release 1.3's ECO stage 49, the views 7, the two sign-off runs 37 and the own checks 6. The patched copy's synthesis ran at the start, beside the base's.

The build repeated the earlier builds bit for bit. The SHA-1 sums of the base's synthesized netlist and its placed, tree, routed and final databases, and of release 1.2's final database, netlist and DEF, equal those of the working build from which r18 and r19 came. The ECO stage of the committed scripts repeated r25, which had run from copies of the same scripts: the routed and final databases, the DEF, the netlist and the lists of resized cells, estimated nets and start cells equal r25's. Both GDS files differ from the earlier ones only in the dates of their library and structure records (their records compared one by one with those dates left out), and release 1.3's synthesized netlist only in the source paths of its attributes. The rebuilt LEF, the three Liberty views and the achieved skew schedule equal the committed files under ``views/``, and the layout picture drawn from r26's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py`` equals ``r25_candidate.png`` byte for byte, so no second copy is committed.

.. image:: r25_candidate.png
   :alt: routed layout of release 1.3 (r26, the same layout as r25): release 1.2's layout with the ECO's added cells in black, cells coloured by unit

Verdicts
--------

Release 1.3's sign-off run inside ``make signoff`` ended in::

   PASS  frozen       7 of 7 items passed, 311 s
           note: clock_tree: frozen.except allows 38 changes
   PASS  slack        39 of 39 items passed, 198 s
           pass setup/func/slow_1p08V_125C: 0.004913 ns (at least 0), u_frame_ctrl/state[0]$_DFF_PN0_/Q to
                u_cfg_regs/zone_saturated[0]$_SDFFE_PP0P_/D
           pass hold/func/fast_1p32V_m40C: 0.059815 ns (at least 0), u_cfg_regs/mask_low_reg[21]$_DFF_P_/Q to
                u_cfg_regs/mask_low[21]$_SDFF_PN0_/D
   PASS  mutants      2 of 2 items passed, 1220 s
           pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2221 s
           pass deck: ran 862 KLayout rules
   PASS  goals        9 of 9 items passed, 0 s
           pass placed_cells: 65984 (at most 66000)
           pass cell_area_um2: 1.0888e+06 (at most 1.09e+06)
           pass power_mw: 86.795 (at most 100)
           pass cells_added: 242 (at most 600)
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cells_added=242 cells_removed=0 cells_resized=972 cells_moved=0 nets_rerouted=3908
            placed_cells=65984 cell_area_um2=1.0888e+06 utilisation_pct=53.907 wire_length_um=4.2262e+06
            power_mw=86.795 clock_power_mw=19.958 sequential_power_mw=27.117 combinational_power_mw=8.5198
            macro_power_mw=31.199 ir_drop_pct=0.15683 drc_violations=0 setup_slack_ns=0.004913
            hold_slack_ns=0.059797 timed_endpoints=46231 exceptions=16 excepted_endpoints=15178 ...
   SIGNOFF PASS narwhal_hst-sat: 31 passed; not applicable: lock, levels, faults

Release 1.2's sign-off run beside it ended in::

   PASS  drc          3 of 3 items passed, 1983 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... placed_cells=65688 cell_area_um2=1.0883e+06 power_mw=86.569 setup_slack_ns=0.45875 hold_slack_ns=0.071183 ...
   SIGNOFF PASS narwhal_hst: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.2's configuration reports ``rebuilt`` as not applicable, since the committed views are now release 1.3's and only its configuration lists them under ``[[rebuilt]]``.

The own checks that ``make signoff`` runs after them printed::

   XCHECK 1354 samples, 0 with an unknown control output
   XCHECK PASS
   xcheck self-test: the bad case failed as it must
   GDS EXTENT CHECK PASSED: every layer of narwhal_hst lies inside (0,0;2328.48,1663.2)
   scan shift: PASS, 8 chains
   PASS  skew       clk_core 0.582 ns with offsets, limit 0.8
   PASS  skew       clk_cfg 0.136 ns with offsets, limit 0.8
   PASS  skew       clk_tdc 0.200 ns with offsets, limit 0.8
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.354 mean, worst deviation 0.010 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.154 mean, worst deviation 0.074 ns, limit 0.150
   PASS  hold       715 hold buffers, 11638 um2 of 1087976 um2 standard cells (1.07%), limit 8%
   CLOCK CHECK PASSED
   LEF CHECK PASSED
   LIBERTY CHECK PASSED
   HANDOFF SDC CHECK PASSED func slow
   HANDOFF SDC CHECK PASSED shift slow

``make signoff`` exited with status 0, and the clone showed no changed file afterwards. The four-state check ran on release 1.2's RTL and on the patched copy, and the bad inputs of the four-state, GDS extent, LEF, Liberty and hand-off SDC checks failed as they must.

``signoff run signoff/narwhal_hst_sat.toml --release -j 8 --out build/signoff/release13`` ran on the same output from 17:18 to 17:34 and ended in::

   PASS  drc          3 of 3 items passed, 929 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 934 s
           pass all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... placed_cells=65984 cell_area_um2=1.0888e+06 power_mw=86.795 setup_slack_ns=0.004913 hold_slack_ns=0.059797 ...
   SIGNOFF PASS narwhal_hst-sat: 31 passed; not applicable: lock, levels, faults

All three runs report the lock as not applicable, since the clone had no lock folder beside it. ``signoff lock`` in the working checkout, whose commit differs from 9143a33 only in one line of the README, printed ``LOCK PASS`` (0 of 37 locked files missing or changed, no pending row off the locked list). The ``record`` check found every recorded figure of ``runs/signoff.csv``, written on r25's layout, unchanged, so that file stays as it is.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r19)
     - r26, release 1.3
   * - placed cells (goal at most 66,000)
     - 65,688
     - 65,984
   * - cell area (goal at most 1,090,000 um2)
     - 1,088,350 um2
     - 1,088,800 um2
   * - cells added, removed, resized, moved (goal: at most 600 added)
     - 
     - 242, 0, 972, 0
   * - nets rerouted
     - 
     - 3,908
   * - power, typical corner, sustained workload (goal at most 100 mW)
     - 86.57 mW
     - 86.79 mW
   * - of which SRAMs, sequential cells, clock tree, other logic
     - 31.20, 26.92, 19.90 and 8.54 mW
     - 31.20, 27.12, 19.96 and 8.52 mW
   * - setup WNS, slow corner
     - +0.459 ns (``u_readout/outstanding[0]`` to bank 2's pipeline gate)
     - +0.005 ns (``u_frame_ctrl/state[0]`` to ``zone_saturated[0]``)
   * - hold WNS, fast corner
     - +0.071 ns (bank 0 coarse A_ADDR[4])
     - +0.060 ns (``mask_low_reg[21]`` into its shadow copy)
   * - insertion delay, slow (core / cfg / tdc)
     - 2.053 / 1.797 / 1.819 ns
     - 2.081 / 1.804 / 1.822 ns
   * - skew with offsets (core / cfg / tdc)
     - 0.585 / 0.140 / 0.200 ns
     - 0.582 / 0.136 / 0.200 ns
   * - tracker offset, mean and worst deviation
     - +0.155, 0.079 ns
     - +0.154, 0.074 ns
   * - SRAM offset, mean and worst deviation
     - -0.350, 0.006 ns
     - -0.354, 0.010 ns
   * - hold buffers (clock check)
     - 715, 1.07%
     - 715, 1.07%
   * - static IR drop, VDD
     - 0.157%
     - 0.157%
   * - timed endpoints, exceptions, excepted endpoints
     - 46,065, 16, 15,094
     - 46,231, 16, 15,178
   * - mutation check (all, control)
     - 28 of 30, 18 of 20 (r19's draw)
     - 27 of 30, 18 of 20 (the patched copy's draw)
   * - sign-off
     - SIGNOFF PASS, 30 passed, and 30 passed with ``--release``
     - SIGNOFF PASS, 31 passed, and 31 passed with ``--release``

The one check more than release 1.2's is ``frozen``, which release 1.2's configuration does not apply.

Not run or not checked
----------------------

- The lock was compared by ``signoff lock`` in the working checkout, not inside the sign-off runs.
- The ``--release`` run leaves out the kit's extra DRC rules at this size. The run inside ``make signoff`` ran them (862 rules in 37 minutes).
- The setup margin of 5 ps on the zone flags' clear stands as in r25. The layout repeats only at six flow threads.
- The mutation check's three survivors on the patched copy are mutants 11 and 17 (release 1.2's survivors 12 and 16 of the verification notes, drawn under new numbers) and mutant 32, which inverts the frame-open clear of one zone's saturation flag (zone 1, read from the mutated netlist). No run of the copy makes zone 1 lose a count, so its flag is zero with and without the mutant. It survived in r25's run too, where it was not listed. It was a weakness of the copy's runs, which flagged only seven zones. After this release, commit 53ed627 ends three runs of the copy with a saturating frame, and run r27 on this layout catches it (``r27_bench.rst``).
