r32: the release 1.5 run
========================

Release 1.5 has release 1.4's function and register map. Its layout mends two faults of release 1.4's GDS: bank 2's coarse SRAM ``B_ADDR[0]`` and bank 1's coarse SRAM ``B_ADDR[1]`` each get an antenna diode in release 1.3's ECO stage (``flow/eco_sram_diodes.tcl``, run r30), and release 1.4's ECO stage gives four cells the next drive strength in place (``flow/eco_readback.tcl``, run r31). This run is the one ``make signoff`` from a clean checkout that makes it a release, and ``signoff run --release`` on the same output.

Run
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - cef790e45e79fe4c3a5344470ec74f0c280e5163, cloned into an empty folder with no lock folder beside it, with ``build/`` linked to an empty folder on a machine with no earlier build
   * - command
     - ``make signoff NUM_CORES=6 SIGNOFF_JOBS=7`` (two sign-off runs of seven threads side by side)
   * - start, end
     - 14:11 UTC, 18:12 UTC
   * - wall time
     - 4 hours 0 minutes, uninterrupted; CI ran beside it for its first 10 minutes

Every stage, from synthesis to the own checks, was built by this one command at commit cef790e. The scripts of the stages come from earlier commits: release 1.3's stage with the diodes from 8a325ef, release 1.4's stage with the resizes from fce7eb4, the views of r31 from a9e9353. No later commit changed an input of any stage.

From the dates of the stage results: synthesis of the base and of release 1.3's copy took 2 minutes (14:12 to 14:14), the base from floorplan to final report 62 (detailed routing 35 of them), release 1.2's ECO round 32, release 1.3's stage with sign-off's parasitics of release 1.2 54, release 1.4's copy synthesis and stage 24, the views 6, the two sign-off runs 41 and the own checks 18.

Release 1.4's stage printed the same lines as in r31 (``ECO with the gates, slow corner: setup 0.104 ns, hold 0.265 ns``, the four resizes, 17 nets changed or new), and release 1.3's stage added the two SRAM diodes and the three antenna diodes of its antenna round. The rebuilt LEF, the three Liberty views and the achieved skew schedule equal the files committed under ``views/`` at a9e9353 from r31, byte for byte (``cmp``). r31's working build was on another machine and is gone, so its databases were not compared with this run's. Every sign-off figure of the hand-off layout below equals r31's to the digits printed.

.. image:: r32_release.png
   :alt: routed layout of release 1.5, cells coloured by unit, the cells that the ECO stages added to release 1.2's layout in black

The picture is drawn from this run's final database of release 1.5 by ``scripts/layout_boxes.tcl`` (release 1.2's cells, from this run's final database of the variant ``eco``, as the start list) and ``scripts/layout_png.py``.

Verdicts
--------

Release 1.5's sign-off run (``signoff/narwhal_hst_readback.toml``) inside ``make signoff`` ended in::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 148 s
   PASS  slack        39 of 39 items passed, 232 s
           pass setup/func/slow_1p08V_125C: 0.15179 ns (at least 0), u_bank2/u_coarse/forward_c7$_DFF_PN0_/Q to
                u_bank2/u_coarse/c5_data[24]$_DFF_PN0_/D
           pass hold/func/fast_1p32V_m40C: 0.059821 ns (at least 0), u_cfg_regs/mask_low_reg[21]$_DFF_P_/Q to
                u_cfg_regs/mask_low[21]$_SDFF_PN0_/D
   PASS  frozen       6 of 6 items passed, 256 s
   PASS  antenna      1 of 1 items passed, 94 s
   PASS  routing      6 of 6 items passed, 703 s
   PASS  lvs          11 of 11 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 1586 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2378 s
           pass deck: ran 862 KLayout rules
   PASS  goals        9 of 9 items passed, 0 s
           pass placed_cells: 65999 (at most 66000)
           pass cell_area_um2: 1.0889e+06 (at most 1.09e+06)
           pass power_mw: 86.795 (at most 100)
           pass cells_added: 4 (at most 20)
   PASS  faults       2 of 2 items passed, 42 s
           pass readback_unchanged: caught by bench:run/test=reset_cfg,cases=: BENCH FAIL reset_cfg: event 167:
                zone 1 bin 50 read back 272, expected 9 to 9
           pass status_held_no_reset: caught by bench:run/test=ties,cases=: BENCH FAIL ties: event 27:
                register 0x004 read 00000018, expected 00000010 under mask 0000001f
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cells_added=4 cells_removed=0 cells_resized=4 cells_moved=0 nets_rerouted=144 placed_cells=65999
            cell_area_um2=1.0889e+06 utilisation_pct=53.91 power_mw=86.795 clock_power_mw=19.959
            sequential_power_mw=27.117 combinational_power_mw=8.5197 macro_power_mw=31.199 leakage_power_mw=0.01688
            ir_drop_pct=0.15683 drc_violations=0 router_violations=0 setup_slack_ns=0.15179 hold_slack_ns=0.059803
            timed_endpoints=46231 excepted_endpoints=15178 ...
   SIGNOFF PASS narwhal_hst-readback: 32 passed; not applicable: lock, levels

The worst hold over both modes is +0.059803 ns, in the shift mode at the fast corner. Release 1.3's configuration, run beside it on release 1.3's layout with the diodes, ended in::

   PASS  slack        39 of 39 items passed, 194 s
   PASS  drc          3 of 3 items passed, 2441 s
   PASS  goals        9 of 9 items passed, 0 s
           pass placed_cells: 65986 (at most 66000)
           pass cells_added: 242 (at most 600)
   PASS  faults       1 of 1 items passed, 34 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cells_added=242 cells_resized=972 nets_rerouted=3948 placed_cells=65986 cell_area_um2=1.0888e+06
            power_mw=86.794 setup_slack_ns=0.005178 hold_slack_ns=0.05972 ...
   SIGNOFF PASS narwhal_hst-sat: 31 passed; not applicable: lock, rebuilt, levels

The own checks that ``make signoff`` runs after them printed::

   XCHECK 1354 samples, 0 with an unknown control output
   XCHECK PASS
   xcheck self-test: the bad case failed as it must
   GDS EXTENT CHECK PASSED: every layer of narwhal_hst lies inside (0,0;2328.48,1663.2)
   scan shift: PASS, 8 chains
   PASS  insertion  clk_core max 2.081 mean 1.892 min 1.499 ns over 6487 pins, limit 2.7
   PASS  skew       clk_core 0.582 ns with offsets, limit 0.8
   PASS  skew       clk_cfg 0.136 ns with offsets, limit 0.8
   PASS  skew       clk_tdc 0.200 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.062 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.354 mean, worst deviation 0.010 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.154 mean, worst deviation 0.074 ns, limit 0.150
   PASS  hold       715 hold buffers, 11638 um2 of 1088034 um2 standard cells (1.07%), limit 8%
   CLOCK CHECK PASSED
   LEF CHECK PASSED
   LIBERTY CHECK PASSED
   HANDOFF SDC CHECK PASSED func slow
   HANDOFF SDC CHECK PASSED shift slow
   STRICT ANTENNA CHECK PASSED: readback, 8 gates flagged, none over 220
   STRICT ANTENNA CHECK PASSED: sat, 8 gates flagged, none over 220

``make signoff`` exited with status 0, and the clone showed no changed file afterwards. The bad inputs of the four-state, GDS extent, LEF, Liberty, hand-off SDC and strict antenna checks failed as they must (the strict check's at ``FAIL  driver_above Ant.b_Metal3 802.7``).

The strict antenna check lists the same eight gates on both layouts, all from 200 to 220: bank 2's coarse ``A_ADDR[4]`` at 209.1, bank 0's fine ``B_DIN[17]`` and ``B_DIN[18]`` at 201.6 and 200.9 (Metal3), and a standard-cell gate at (1328.50, 826.49) um at 200.6 (Metal4), two gate polygons each. No SRAM or standard-cell gate of either GDS is over 220. The two inputs that release 1.4's GDS has over the limit (233.5 and 228.2 on Metal3 on the layout it starts from, run r30) are not listed.

``signoff run signoff/narwhal_hst_readback.toml --release -j 8 --out build/signoff/release15`` ran on the same output from 18:17 to 18:33 UTC and ended in::

   PASS  slack        39 of 39 items passed, 136 s
   PASS  drc          3 of 3 items passed, 682 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 902 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       2 of 2 items passed, 36 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cells_added=4 cells_removed=0 cells_resized=4 cells_moved=0 ... placed_cells=65999
            cell_area_um2=1.0889e+06 power_mw=86.795 setup_slack_ns=0.15179 hold_slack_ns=0.059803 ...
   SIGNOFF PASS narwhal_hst-readback: 32 passed; not applicable: lock, levels

``scripts/crossing_margins.tcl`` on the export and extraction of release 1.5's sign-off run gave::

   CROSSING slow clk_cfg may arrive up to 0.623 ns after and 0.332 ns before clk_core
   CROSSING fast clk_cfg may arrive up to 0.229 ns after and 0.060 ns before clk_core

All runs report the lock as not applicable, since the clone had no lock folder beside it. ``signoff lock`` in the working checkout at commit cef790e printed ``LOCK PASS`` (0 of 37 locked files missing or changed, no pending row off the locked list).

``runs/signoff.csv`` held r28's figures of release 1.4 and r25's of release 1.3, and every sign-off run above passed its ``record`` check against them. Its figures of both configurations were written again from this run's layouts by ``signoff run signoff/narwhal_hst_sat.toml --record -j 4`` (16:44 to 17:36 UTC, started once release 1.3's stage had ended, beside release 1.4's stage and, for its last 23 minutes, beside the two sign-off runs of ``make signoff``, 18 threads on 15 cores) and ``signoff run signoff/narwhal_hst_readback.toml --record -j 6`` (17:56 to 18:32 UTC, beside the own checks), in a second clone of commit cef790e whose ``build/`` is linked to this run's build folder, each with its own ``--out``. They ended in ``SIGNOFF PASS narwhal_hst-sat: 30 passed; not applicable: lock, rebuilt, levels, record`` and ``SIGNOFF PASS narwhal_hst-readback: 31 passed; not applicable: lock, levels, record``, since a run that records does not compare. The new file differs from the old only in the rows of setup, hold, power, cell area and wire length of the two configurations; release 1.2's rows are unchanged.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r29)
     - r32, release 1.5
   * - SRAM inputs over 220 in the strict antenna check
     - two, bank 2's coarse ``B_ADDR[0]`` and bank 1's coarse ``B_ADDR[1]`` (233.5 and 228.2 on Metal3 on the layout that release 1.4 starts from, r30)
     - none on either layout (8 gates from 200 to 220 on each)
   * - placed cells (goal at most 66,000)
     - 65,997
     - 65,999
   * - cell area (goal at most 1,090,000 um2)
     - 1,088,892 um2
     - 1.0889e+06 um2
   * - cells added, removed, resized, moved against the start database of release 1.4's stage
     - 4, 0, 0, 0 (goal at most 20 added)
     - 4, 0, 4, 0
   * - nets rerouted by release 1.4's stage
     - 161
     - 144
   * - power, typical corner, sustained workload (goal at most 100 mW)
     - 86.80 mW
     - 86.79 mW
   * - setup WNS, slow corner
     - +0.005084 ns (``state[0]`` to ``zone_saturated[0]``)
     - +0.15179 ns (``forward_c7`` to ``c5_data[24]``)
   * - hold WNS, fast corner
     - +0.059731 ns (``mask_low_reg[21]`` into its shadow copy)
     - +0.059803 ns (the same register pair)
   * - insertion delay, slow (core / cfg / tdc)
     - 2.080 / 1.805 / 1.820 ns
     - 2.081 / 1.804 / 1.822 ns
   * - skew with offsets (core / cfg / tdc)
     - 0.581 / 0.136 / 0.198 ns
     - 0.582 / 0.136 / 0.200 ns
   * - static IR drop, VDD
     - 0.157%
     - 0.157%
   * - mutation check (all, control)
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - release 1.3's layout: placed cells, setup WNS
     - 65,984, +0.004913 ns
     - 65,986, +0.005178 ns

Not run or not checked
----------------------

- The lock was compared by ``signoff lock`` in the working checkout, not inside the sign-off runs.
- The ``--release`` run leaves out the kit's extra DRC rules at this size. The runs inside ``make signoff`` ran them (862 rules in 40 minutes).
- The layout repeats only at six flow threads. No other thread count was run.
- Release 1.2's layout (variant ``eco``), which ``make signoff`` rebuilds as the start of release 1.3's stage, still has the two inputs over the strict check's bound. It is not a released GDS and was not judged by the strict check in this run.
