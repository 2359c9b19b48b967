r19: the release 1.2 run
========================

Release 1.2 is the layout of r18 after ECO round 1, the release candidate, rebuilt by one ``make signoff`` from a clean checkout of commit a7e53c0 and judged again by ``signoff run --release`` on the same output. Nothing in the RTL, the flow or the constraints changed after r18's commit b2704ea. The later commits changed the views, the records and the documents.

Run
---

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit
     - a7e53c0, cloned into an empty folder with no lock folder beside it, with ``build/`` linked to an empty folder
   * - command
     - ``make signoff NUM_CORES=6 SIGNOFF_JOBS=8``
   * - start, end
     - 23:42 UTC, 02:18 UTC
   * - wall time
     - 2 hours 35 minutes, uninterrupted

From the dates of the stage results: synthesis to the end of placement took 9 minutes, the tree 9, global routing 10, detailed routing 36, the base's final report 4, the ECO round (sign-off's parasitics of the base, repair, reroute, antenna rounds and GDS) 38, the views 10, the sign-off run 37 and the own checks 6.

The build repeated r18 bit for bit. The SHA-1 sums of the synthesized netlist, the placed, tree and routed databases of the base, and the final database, netlist and DEF of the ECO equal those of r18's build, and the rebuilt LEF, the three Liberty views and the achieved skew schedule equal the committed files under ``views/``.

Verdicts
--------

The sign-off run inside ``make signoff`` ended in::

   PASS  drc          3 of 3 items passed, 2233 s
           pass deck: ran 862 KLayout rules; markers in .../signoff/narwhal_hst/drc
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... placed_cells=65688 cell_area_um2=1.0883e+06 utilisation_pct=53.895 wire_length_um=4.1304e+06
            ... power_mw=86.569 ... clock_power_mw=19.903 sequential_power_mw=26.924 combinational_power_mw=8.5418
            macro_power_mw=31.199 ... ir_drop_pct=0.15692 ... setup_slack_ns=0.45875 hold_slack_ns=0.071183 ...
   SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults

The own checks that ``make signoff`` runs after it printed::

   XCHECK 1354 samples, 0 with an unknown control output
   XCHECK PASS
   xcheck self-test: the bad case failed as it must
   GDS EXTENT CHECK PASSED: every layer of narwhal_hst lies inside (0,0;2328.48,1663.2)
   scan shift: PASS, 8 chains
   PASS  skew       clk_core 0.585 ns with offsets, limit 0.8
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.350 mean, worst deviation 0.006 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.155 mean, worst deviation 0.079 ns, limit 0.150
   PASS  hold       715 hold buffers, 11638 um2 of 1087825 um2 standard cells (1.07%), limit 8%
   CLOCK CHECK PASSED
   LEF CHECK PASSED
   LIBERTY CHECK PASSED
   HANDOFF SDC CHECK PASSED func slow
   HANDOFF SDC CHECK PASSED shift slow

``make signoff`` exited with status 0. The bad inputs of the GDS extent, LEF, Liberty and hand-off SDC checks failed as they must.

``signoff run signoff/narwhal_hst.toml --release -j 7 --out build/signoff/release`` was started on the same output when the views were built (01:38) and ended at 01:55 in::

   PASS  drc          3 of 3 items passed, 927 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... placed_cells=65688 cell_area_um2=1.0883e+06 ... power_mw=86.569 period_ns=8.333 setup_slack_ns=0.45875
            hold_slack_ns=0.071183 timed_endpoints=46065 exceptions=16 excepted_endpoints=15094 ...
   SIGNOFF PASS narwhal_hst: 30 passed; not applicable: lock, frozen, levels, faults

Both runs report the lock as not applicable, since the clone had no lock folder beside it. ``signoff lock`` in a checkout of commit a7e53c0 with the lock beside it printed ``LOCK PASS`` (0 of 37 locked files missing or changed, no pending row off the locked list). The ``record`` check found every recorded figure of ``runs/signoff.csv``, written on r18's layout, unchanged, so that file stays as it is.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r12)
     - r19, release 1.2
   * - placed cells (goal at most 66,000)
     - 79,062
     - 65,688
   * - cell area (goal at most 1,090,000 um2)
     - 1,210,283 um2
     - 1,088,350 um2
   * - power, typical corner, sustained workload (goal at most 100 mW)
     - 112.3 mW
     - 86.57 mW
   * - of which SRAMs, sequential cells, clock tree, other logic
     - 34.6 mW in the clock tree (r13); the rest was not recorded
     - 31.20, 26.92, 19.90 and 8.54 mW
   * - setup WNS, slow corner
     - +0.437 ns
     - +0.459 ns (``u_readout/outstanding[0]`` to bank 2's pipeline gate)
   * - hold WNS, fast corner
     - +0.074 ns (bank 2 coarse A_ADDR[1])
     - +0.071 ns (bank 0 coarse A_ADDR[4])
   * - insertion delay, slow (core / cfg / tdc)
     - 1.916 / 1.873 / 1.925 ns
     - 2.053 / 1.797 / 1.819 ns
   * - means of the three trees, slow
     - 1.757 / 1.798 / 1.900 ns
     - 1.824 / 1.700 / 1.764 ns
   * - tracker offset, mean and worst deviation
     - +0.154, 0.042 ns
     - +0.155, 0.079 ns
   * - SRAM offset, mean and worst deviation
     - -0.340, 0.024 ns
     - -0.350, 0.006 ns
   * - hold buffers (clock check)
     - 537, 0.72%
     - 715, 1.07%
   * - static IR drop, VSS and VDD
     - 0.105%, 0.093%
     - 0.101%, 0.157%
   * - timed endpoints, exceptions, excepted endpoints
     - 45,726, 16, 15,010
     - 46,065, 16, 15,094
   * - sign-off
     - SIGNOFF PASS, 30 passed, and 30 passed with ``--release``
     - SIGNOFF PASS, 30 passed, and 30 passed with ``--release``

The split of the power is sign-off's own (its clock, sequential, macro and combinational figures). Against release 1.1 the clock tree draws 14.7 mW less, and everything else together 11.1 mW less. The 84 more excepted endpoints all fall under the shift mode's exception on the reset ports, which covers 7,144 endpoints for each of its two commands against 7,102 in release 1.1.

.. image:: r18_eco.png
   :alt: routed layout of release 1.2 (r19), the same layout as r18 after ECO round 1, cells coloured by unit

The picture is r18's: drawn again from r19's final database by ``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py``, it came out byte for byte equal, so no second copy is committed.

Not run or not checked
----------------------

- The lock was compared by ``signoff lock`` in a separate checkout of the same commit, not inside the two sign-off runs.
- The ``--release`` run leaves out the kit's extra DRC rules at this size. The run inside ``make signoff`` ran them (862 rules in 37 minutes).
- At commit a7e53c0 the own checks still rewrite ``tests/cases/gds_shape_outside.gds`` with a new date inside it, so the clone showed that file changed after ``make signoff``. The next commit writes it without dates.
- Release 1.1's power split beyond the clock tree was not recorded and was not read again for this table.
