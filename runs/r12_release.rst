r12: the release 1.1 run
========================

Release 1.1 is the layout of r11, the release candidate, rebuilt by one ``make signoff`` from a clean checkout of commit a87528a and judged again by ``signoff run --release`` on the same output. Nothing in the RTL, the flow or the constraints changed after r11's commit c4783c0; the later commits changed the clock check's hold count, the views, the records and the documents.

Run
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - a87528a, cloned into an empty folder, with ``build/`` linked to an empty folder
   * - command
     - ``make signoff NUM_CORES=6 SIGNOFF_JOBS=8``
   * - start, end
     - 02:08 UTC, 07:36 UTC
   * - wall time
     - 5 hours 28 minutes, of which about 47 minutes went to the stop (6 minutes stopped and 41 minutes of detailed routing done again)

The run was stopped once from outside, at 03:41 during detailed routing of the base: the make log ends in ``make[2]: *** [...] do-5_2_route] Terminated``. Which process sent the signal was not traced. It was resumed at 03:47 with the same command in the same folder. The stage stamps kept synthesis, floorplan, placement, the tree and global routing, and ORFS routed again from the saved global route. The resumed run's routed base is byte for byte equal to r10's, its final netlist and DEF (header lines aside) equal r11's, and its GDS differs from r11's only in the dates of its library and structure records (336 records, all BGNLIB or BGNSTR), so the run built what an uninterrupted one builds.

Verdicts
--------

The sign-off run inside ``make signoff`` ended in::

   figures: ... placed_cells=79062 cell_area_um2=1.2103e+06 ... utilisation_pct=57.061 wire_length_um=4.4228e+06
            ... power_mw=112.34 ... setup_slack_ns=0.43732 hold_slack_ns=0.074269 ... exceptions=16 excepted_endpoints=15010
   SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults

The own checks that ``make signoff`` runs after it printed::

   XCHECK 1354 samples, 0 with an unknown control output
   XCHECK PASS
   xcheck self-test: the bad case failed as it must
   GDS EXTENT CHECK PASSED: every layer of narwhal_hst lies inside (0,0;2328.48,1663.2)
   scan shift: PASS, 8 chains
   PASS  skew       clk_core 0.548 ns with offsets, limit 0.8
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.340 mean, worst deviation 0.024 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.154 mean, worst deviation 0.042 ns, limit 0.150
   PASS  hold       537 hold buffers, 8753 um2 of 1209951 um2 standard cells (0.72%), limit 8%
   CLOCK CHECK PASSED
   LEF CHECK PASSED
   LIBERTY CHECK PASSED
   HANDOFF SDC CHECK PASSED func slow
   HANDOFF SDC CHECK PASSED shift slow

``make signoff`` exited with status 0. The bad inputs of the GDS extent, LEF, Liberty and hand-off SDC checks failed as they must.

``signoff run signoff/narwhal_hst.toml --release -j 7 --out build/signoff/release``, started on the same output when the views were built (06:07), ended in::

   PASS  drc          3 of 3 items passed, 1742 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults

It took 30 minutes, since for a design of this size the release run leaves out the kit's extra DRC rules, which the run inside ``make signoff`` ran: that run took 79 minutes (06:07 to 07:26, beside the ``--release`` run), and its DRC ended last, 4,758 s after the start.

Both runs report the lock as not applicable, since the clone had no lock folder beside it. ``signoff lock`` in the working copy at commit a87528a, which holds the same files, printed ``LOCK PASS`` (37 locked files unchanged, no pending row off the locked list).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 after ECO round 1
     - r12, release 1.1
   * - setup WNS, slow corner
     - +0.437 ns
     - +0.437 ns
   * - hold WNS, fast corner
     - +0.017 ns (bank 3 coarse B_DIN[3])
     - +0.074 ns (bank 2 coarse A_ADDR[1])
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
   * - exceptions, excepted endpoints
     - 12, 15,038
     - 16, 15,010
   * - clock check
     - passed
     - passed, the same tree figures to the picosecond
   * - sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed, and 30 passed with ``--release``

``runs/signoff.csv`` was renewed for release 1.1 by ``signoff run ... --only placement,routing,power,slack --record`` on the same output in a second checkout of the same commit, so that the file under the running sign-off did not change. It wrote eight figures, among them the hold slack (0.017142 to 0.074269 ns) and the cell area (1.21015e+06 to 1.21028e+06 um2).

.. image:: r12_release.png
   :alt: routed layout of release 1.1, cells coloured by unit

Not run or not checked
----------------------

- The run was not uninterrupted from start to end; see above for what was stopped and what was kept.
- The lock was compared by ``signoff lock`` in the working copy, not inside the two sign-off runs.
- The own checks regenerate ``tests/cases/gds_shape_outside.gds``, a committed bad input, with a new date inside it, so a checkout shows that file changed after ``make signoff``.
