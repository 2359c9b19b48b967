r29: the release 1.4 run
========================

Release 1.4 is the layout of r28, the release candidate, rebuilt by one ``make signoff`` from a clean checkout of commit 1e7d996 and judged again by ``signoff run --release`` on the same output. ``make signoff`` rebuilt release 1.2 (the variants ``base`` and ``eco``), release 1.3's ECO stage on release 1.2's final database (``sat``) and release 1.4's ECO stage on release 1.3's (``readback``), built the views, ran sign-off on the configurations of releases 1.4 and 1.3 side by side and the own checks on release 1.4's layout. Nothing in the RTL, the patches, the flow or the constraints changed after commit f788384, from whose scripts r28 was built. Commit 1ce5476 named the fault's stimulus files under ``needs``, and the commits after it changed the views, the records and the documents.

Run
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - 1e7d996c884f897955f03e6edbd348c7b42580c9, cloned into an empty folder with no lock folder beside it, with ``build/`` linked to an empty folder
   * - command
     - ``make signoff NUM_CORES=6 SIGNOFF_JOBS=7`` (two sign-off runs of seven threads side by side)
   * - start, end
     - 08:30 UTC, 12:27 UTC
   * - wall time
     - 3 hours 57 minutes, uninterrupted; CI ran beside it for its first 11 minutes

From the dates of the stage results: synthesis took 2 minutes, the base from floorplan to final report 72, release 1.2's ECO round 35, release 1.3's ECO stage 46, release 1.4's copy synthesis and ECO stage 26, the views 6, the two sign-off runs 40 and the own checks 10.

The build repeated the working build of r28 bit for bit. The SHA-1 sums of the base's synthesized, placed, tree, global-route and final databases, of release 1.2's and release 1.3's final databases, and of release 1.4's final database, netlist and DEF equal r28's. Release 1.4's GDS differs from r28's only in the dates of its library and structure records (the other 8,773,853 records are equal). The rebuilt LEF, the three Liberty views and the achieved skew schedule equal the committed files under ``views/``, and the layout picture drawn from r29's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py`` (release 1.2's cells as the start list) equals ``r28_candidate.png`` byte for byte, so no second copy is committed.

Verdicts
--------

Release 1.4's sign-off run inside ``make signoff`` ended in::

   PASS  equiv        6 of 6 items passed, 158 s
           pass registers: 8324 of 8324 registers' next states proved equal to the synthesised netlist
   PASS  slack        39 of 39 items passed, 173 s
           pass setup/func/slow_1p08V_125C: 0.005084 ns (at least 0), u_frame_ctrl/state[0]$_DFF_PN0_/Q to
                u_cfg_regs/zone_saturated[0]$_SDFFE_PP0P_/D
           pass hold/func/fast_1p32V_m40C: 0.059749 ns (at least 0), u_cfg_regs/mask_low_reg[21]$_DFF_P_/Q to
                u_cfg_regs/mask_low[21]$_SDFF_PN0_/D
   PASS  frozen       6 of 6 items passed, 251 s
           pass placement: 0 changes
           pass clock_tree: 0 changes
   PASS  mutants      2 of 2 items passed, 1658 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2309 s
           pass deck: ran 862 KLayout rules
   PASS  goals        9 of 9 items passed, 0 s
           pass placed_cells: 65997 (at most 66000)
           pass cell_area_um2: 1.0889e+06 (at most 1.09e+06)
           pass power_mw: 86.796 (at most 100)
           pass cells_added: 4 (at most 20)
   PASS  faults       1 of 1 items passed, 47 s
           pass readback_unchanged: caught by bench:run/test=reset_cfg,cases=: BENCH FAIL reset_cfg: event 167:
                zone 1 bin 50 read back 272, expected 9 to 9
           note: the project is over 3 GB, so its copies lack 120 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=161 placed_cells=65997
            cell_area_um2=1.0889e+06 power_mw=86.796 clock_power_mw=19.959 sequential_power_mw=27.117
            combinational_power_mw=8.5202 macro_power_mw=31.199 leakage_power_mw=0.01688 ir_drop_pct=0.15683
            drc_violations=0 setup_slack_ns=0.005084 hold_slack_ns=0.059731 timed_endpoints=46231
            excepted_endpoints=15178 ...
   SIGNOFF PASS narwhal_hst-readback: 32 passed; not applicable: lock, levels

The four mutation survivors are release 1.2's (mutants 11, 17, 90 and 96 of this draw, as in r28). Release 1.3's sign-off run beside it ended in::

   PASS  mutants      2 of 2 items passed, 1443 s
   PASS  drc          3 of 3 items passed, 2388 s
   figures: ... placed_cells=65984 cell_area_um2=1.0888e+06 power_mw=86.795 setup_slack_ns=0.004913 hold_slack_ns=0.059797 ...
   SIGNOFF PASS narwhal_hst-sat: 30 passed; not applicable: lock, rebuilt, levels, faults

Release 1.3's configuration reports ``rebuilt`` as not applicable, since the committed views are release 1.4's and only release 1.4's configuration lists them under ``[[rebuilt]]``.

The own checks that ``make signoff`` runs after them printed::

   XCHECK 1354 samples, 0 with an unknown control output
   XCHECK PASS
   xcheck self-test: the bad case failed as it must
   GDS EXTENT CHECK PASSED: every layer of narwhal_hst lies inside (0,0;2328.48,1663.2)
   scan shift: PASS, 8 chains
   PASS  insertion  clk_core max 2.080 mean 1.892 min 1.499 ns over 6487 pins, limit 2.7
   PASS  skew       clk_core 0.581 ns with offsets, limit 0.8
   PASS  skew       clk_cfg 0.136 ns with offsets, limit 0.8
   PASS  skew       clk_tdc 0.198 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.062 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.354 mean, worst deviation 0.010 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.154 mean, worst deviation 0.074 ns, limit 0.150
   PASS  hold       715 hold buffers, 11638 um2 of 1088027 um2 standard cells (1.07%), limit 8%
   CLOCK CHECK PASSED
   LEF CHECK PASSED
   LIBERTY CHECK PASSED
   HANDOFF SDC CHECK PASSED func slow
   HANDOFF SDC CHECK PASSED shift slow

``make signoff`` exited with status 0, and the clone showed no changed file afterwards. The four-state check ran on release 1.2's RTL and on release 1.4's copy, and the bad inputs of the four-state, GDS extent, LEF, Liberty and hand-off SDC checks failed as they must.

``signoff run signoff/narwhal_hst_readback.toml --release -j 8 --out build/signoff/release14`` ran on the same output from 12:30 to 12:48 UTC and ended in::

   PASS  drc          3 of 3 items passed, 864 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1056 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 41 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=1.0889e+06 power_mw=86.796 ...
   SIGNOFF PASS narwhal_hst-readback: 32 passed; not applicable: lock, levels

``scripts/crossing_margins.tcl`` on r29's export and extraction gave r28's bounds between ``clk_cfg`` and ``clk_core`` at the pins::

   CROSSING slow clk_cfg may arrive up to 0.623 ns after and 0.333 ns before clk_core
   CROSSING fast clk_cfg may arrive up to 0.229 ns after and 0.060 ns before clk_core

All runs report the lock as not applicable, since the clone had no lock folder beside it. ``signoff lock`` in the working checkout at commit 1e7d996 printed ``LOCK PASS`` (0 of 37 locked files missing or changed, no pending row off the locked list). The ``record`` check found every recorded figure of ``runs/signoff.csv``, written on r28's layout, unchanged, so that file stays as it is.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r26)
     - r29, release 1.4
   * - placed cells (goal at most 66,000)
     - 65,984
     - 65,997
   * - cell area (goal at most 1,090,000 um2)
     - 1,088,800 um2
     - 1,088,892 um2
   * - cells added, removed, resized, moved
     - 242, 0, 972, 0 against release 1.2 (goal at most 600 added)
     - 4, 0, 0, 0 against release 1.3 (goal at most 20 added)
   * - nets rerouted
     - 3,908
     - 161
   * - power, typical corner, sustained workload (goal at most 100 mW)
     - 86.79 mW
     - 86.80 mW
   * - setup WNS, slow corner
     - +0.004913 ns (``state[0]`` to ``zone_saturated[0]``)
     - +0.005084 ns (the same path)
   * - hold WNS, fast corner
     - +0.059797 ns (``mask_low_reg[21]`` into its shadow copy)
     - +0.059731 ns (the same path)
   * - insertion delay, slow (core / cfg / tdc)
     - 2.081 / 1.804 / 1.822 ns
     - 2.080 / 1.805 / 1.820 ns
   * - skew with offsets (core / cfg / tdc)
     - 0.582 / 0.136 / 0.200 ns
     - 0.581 / 0.136 / 0.198 ns
   * - static IR drop, VDD
     - 0.157%
     - 0.157%
   * - mutation check (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - sign-off
     - SIGNOFF PASS, 31 passed, and 31 passed with ``--release``
     - SIGNOFF PASS, 32 passed, and 32 passed with ``--release``

Release 1.4 has one check more than release 1.3 (``faults``).

Not run or not checked
----------------------

- The lock was compared by ``signoff lock`` in the working checkout, not inside the sign-off runs.
- The ``--release`` run leaves out the kit's extra DRC rules at this size. The run inside ``make signoff`` ran them (862 rules in 38 minutes).
- The setup margin of 5 ps on the zone flags' clear and the three placed cells under 66,000 stand as in r28. The layout repeats only at six flow threads.
