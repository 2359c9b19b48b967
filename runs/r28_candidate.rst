r28: release 1.4 candidate, the read-back change on release 1.3's layout
=========================================================================

A read-back written before a cfg reset could answer one written after it. A cfg reset clears the register side's busy flag and toggle, but ``nw_readout`` kept the old request and acknowledged it later with its count. When that acknowledgement reached ``clk_cfg`` within about two cycles of a new write to ``READBACK_ADDR``, before the core had seen the new request, busy cleared with the old bin's count, and the new request's own answer then found busy clear and was dropped.

The mend drops a waiting read-back and makes an issued one stale in every cycle in which the core reads the cfg domain in reset (``cfg_run`` low), and holds ``rb_ack`` low then. It is an ECO on release 1.3's final database: ``eco/readback_reset.patch`` changes release 1.3's patched copy, and ``flow/eco_readback.tcl`` puts three gates on the data pins of ``rb_pending``, ``rb_ack`` and ``rb_stale`` (each takes the register's old next state, and ``rb_stale``'s mux takes the next state of ``rb_outstanding``), with a buffer beside ``cfg_run`` in the spine for the 1.1 mm wire to the east strip.

Run
---

- ``make readback NUM_CORES=6`` in the working build after ``make sat`` had rebuilt release 1.2 and release 1.3 from commit f788384's scripts. Sign-off's slack of the rebuilt release 1.3 layout equals r26's (setup +0.004913 ns, hold +0.059797 ns). The stage took 26 minutes, most of it in detailed routing, after sign-off's parasitics of release 1.3's layout.
- ``signoff run signoff/narwhal_hst_readback.toml`` without the long checks and with ``--record``, out ``build/signoff/r28_record``, 05:19 to 05:26 UTC, then the whole run with ``-j 8``, out ``build/signoff/r28``, 05:30 to 06:11 UTC, and the whole run again with commit 1ce5476's configuration from 06:21 UTC.
- ``make own-checks SIGNOFF_OUT=build/signoff/r28`` on the first whole run's export and extraction.

The stage's own lines, with the touched nets timed on placement estimates and every other net on sign-off's extraction::

   ECO start, slow corner: setup 0.005 ns, hold 0.264 ns
   ECO start, fast corner: setup 2.706 ns, hold 0.060 ns
   ECO readback: eco_rb_cfg_run_buffer placed at (1067.52, 1409.94) um
   ECO readback: eco_rb_rb_pending placed at (2192.64, 1300.32) um
   ECO readback: eco_rb_rb_ack placed at (2195.04, 1357.02) um
   ECO readback: eco_rb_rb_stale placed at (2196.00, 1300.32) um
   ECO with the gates, slow corner: setup 0.005 ns, hold 0.264 ns
   ECO with the gates, fast corner: setup 2.706 ns, hold 0.060 ns
   ECO readback: 9 nets changed or new

On those estimates the worst paths through the new gates were hold paths from ``cfg_run`` at the fast corner (+0.112 ns into ``rb_pending`` and ``rb_ack``, +0.132 ns into ``rb_stale``), and their worst setup slack was +2.416 ns. Detailed routing converged from 528 violations to none, the antenna round found one violation and added nine diodes, and the antenna stage found none after it.

.. image:: r28_candidate.png
   :alt: routed layout of the release 1.4 candidate r28, cells coloured by unit, with the cells that releases 1.3 and 1.4 added to release 1.2 in black

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r26)
     - r28
   * - setup, slow corner
     - +0.004913 ns
     - +0.005084 ns (``state[0]`` to ``zone_saturated[0]``, as before)
   * - hold, fast corner
     - +0.059797 ns
     - +0.059731 ns (``mask_low_reg[21]`` into its shadow copy, as before)
   * - placed cells
     - 65,984
     - 65,997 (four gates and buffer, nine antenna diodes), against 66,000
   * - cell area
     - 1,088,800 um2
     - 1,088,892 um2, against 1,090,000
   * - power, typical
     - 86.79 mW
     - 86.80 mW
   * - cells added, removed, resized, moved
     - 242, 0, 972, 0 against release 1.2
     - 4, 0, 0, 0 against release 1.3 (goal at most 20)
   * - nets rerouted
     - 3,908
     - 161
   * - wire length
     - 4,226,200 um
     - 4,227,500 um

The first whole run passed every check but one::

   FAIL  faults       0 of 1 items passed, 47 s
           fail readback_unchanged: no item of bench went from pass to fail
           note: the project is over 3 GB, so its copies lack 134 built files of over 1 MB; a fault's needs = [paths] adds some
   SIGNOFF FAIL narwhal_hst-readback (not signed off): 32 passed; failed: faults; not applicable: levels

The fault itself failed ``reset_cfg`` as it must (``BENCH FAIL reset_cfg: event 167: zone 1 bin 50 read back 272, expected 9 to 9``), but the clean copy against which it is judged lacked seven of the copy's stimulus files, each over 1 MB, so every one of its runs but five already failed. The check had passed at 02:46 UTC, when the build folder was still under 3 GB. Commit 1ce5476 names the files under the fault's ``needs``, and the fault check alone then passed on the same build (``PASS  faults  1 of 1 items passed, 68 s``, with 127 files left out).

The whole run with commit 1ce5476's configuration, 06:21 to 07:03 UTC, ended in::

   PASS  equiv        6 of 6 items passed, 110 s
           pass registers: 8324 of 8324 registers' next states proved equal to the synthesised netlist
   PASS  coverage     3 of 3 items passed, 131 s
           pass lines: 99.789 % (at least 90), 944 of 946 covered
           pass branches: 98.864 % (at least 90), 348 of 352 covered
   PASS  mutants      2 of 2 items passed, 1289 s
           pass all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent, 1 set aside)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 2314 s
   PASS  goals        9 of 9 items passed, 0 s
           pass placed_cells: 65997 (at most 66000)
           pass cells_added: 4 (at most 20)
   PASS  faults       1 of 1 items passed, 44 s
           pass readback_unchanged: caught by bench:run/test=reset_cfg,cases=: BENCH FAIL reset_cfg: event 167:
                zone 1 bin 50 read back 272, expected 9 to 9
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS narwhal_hst-readback: 33 passed; not applicable: levels

The mutation survivors are release 1.2's four (mutants 11, 17, 90 and 96 of this draw). None of the draw's mutants in the new logic survived.

Sign-off's frozen check found no change to ports, pins, pin order, outline, placement or the clock tree. Equivalence of the final netlist with the synthesis of the release 1.4 copy passed.

The views built from r28 keep the LEF byte for byte. The Liberty figures and the achieved offsets in the skew schedule differ from release 1.3's by about 1 ps (for example an SRAM pin's offset -0.352 ns against -0.351), and they are committed.

The bounds between ``clk_cfg`` and ``clk_core`` at the pins (integration notes, section Clocks) come from ``scripts/crossing_margins.tcl`` on r28's export and extraction::

   CROSSING slow clk_cfg may arrive up to 0.623 ns after and 0.333 ns before clk_core
   CROSSING fast clk_cfg may arrive up to 0.229 ns after and 0.060 ns before clk_core

The script first ran on the flow's final database with the same SPEF and gave +0.117 ns at the fast corner where sign-off gave +0.060 ns. The SPEF does not match the flow database's names of about 2,100 drivers (names that hold a slash), whose wires were then left out, so the script reads sign-off's exported database instead and then gives sign-off's figures.

The own checks passed on the first whole run's export: the four-state check and its bad case, the GDS extent, the scan shift simulation of all eight chains, the view checks, the hand-off SDC check and the clock check::

   PASS  insertion  clk_core max 2.080 mean 1.892 min 1.499 ns over 6487 pins, limit 2.7
   PASS  skew       clk_core 0.581 ns with offsets, limit 0.8
   PASS  skew       clk_cfg 0.136 ns with offsets, limit 0.8
   PASS  skew       clk_tdc 0.198 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.062 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.354 mean, worst deviation 0.010 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.154 mean, worst deviation 0.074 ns, limit 0.150
   PASS  hold       715 hold buffers, 11638 um2 of 1088027 um2 standard cells (1.07%), limit 8%
   CLOCK CHECK PASSED

Not run or open
---------------

- Three placed cells are left under release 1.2's goal of 66,000.
- The ECO stage prints five fanout violators of the flow's count (for example ``clock_trunk_north27072/X``, 10 of 8). They are release 1.3's, and sign-off's electrical check, which counts antenna diodes as capacitance and not as fanout, passes.
- The bench's runs are described in the verification notes, section on release 1.4.
