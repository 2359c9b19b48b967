r22: the release 1.3 candidate
==============================

r22 is r20's ECO with the stitch that fills the shortest chain of each clock, run by the stage of commit 25acfd2 (r20's taps, after r21 had shown that taps on far loads are needed) from a copy of its scripts, as the variant ``sat_d`` with six threads. The stage took 37 minutes. Sign-off then ran the whole configuration once with ``-D variant=sat_d --record -j 10``, and the views were built from the same layout and copied under ``views/`` (``make views-build VIEWS_VARIANT=sat_d``, ``make views-refresh``), after which ``--only rebuilt`` passed.

.. image:: r22_candidate.png

Verdict
-------

::

   PASS  frozen       7 of 7 items passed, 260 s
           pass placement: 0 changes
           pass clock_tree: 0 changes
           note: clock_tree: frozen.except allows 38 changes
   PASS  slack        39 of 39 items passed, 153 s
           pass setup/func/slow_1p08V_125C: 0.38461 ns (at least 0), u_bank3/u_coarse/c5_addr[7]$_DFF_PN0_/Q to
                u_bank3/u_zone0/cand_count[47]$_DFF_PN0_/D
   PASS  drc          3 of 3 items passed, 2309 s
   OPEN  goals        7 of 9 items passed, 0 s
           fail placed_cells: 66134 (at most 66000) [open: ...]
           fail cell_area_um2: 1.0945e+06 (at most 1.09e+06) [open: ...]
           pass power_mw: 87.013 (at most 100)
           pass cells_added: 411 (at most 600)
   figures: ... cells_added=411 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1536 ...
   SIGNOFF OPEN narwhal_hst-sat (not signed off): 30 passed; open: goals; not applicable: levels, faults, record

Every other check passed, equivalence of the grafted netlist with the resynthesized one and the RTL check against the patched RTL among them. ``record`` wrote the configuration's figures into ``runs/signoff.csv`` instead of comparing them. The own checks (``make own-checks VIEWS_VARIANT=sat_d SIGNOFF_OUT=build/signoff/r22``) all passed, the four-state check on the patched RTL included:

::

   XCHECK 1354 samples, 0 with an unknown control output
   structure: 8342 stages, 8324 of 8324 scan flops on 8 chains
   scan shift: PASS, 8 chains
   PASS  skew       clk_core 0.586 ns with offsets, limit 0.8
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.353 mean, worst deviation 0.009 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.154 mean, worst deviation 0.076 ns, limit 0.150
   PASS  hold       715 hold buffers, 11638 um2 of 1093767 um2 standard cells (1.06%), limit 8%
   CLOCK CHECK PASSED

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r19)
     - r22
   * - placed cells (goal at most 66,000)
     - 65,688
     - 66,134
   * - cell area, um2 (goal at most 1,090,000)
     - 1,088,350
     - 1,094,500
   * - cells added, removed, resized, moved
     - 
     - 411, 0, 0, 0
   * - nets rerouted
     - 
     - 1,536
   * - power, typical corner, workload (mW)
     - 86.57
     - 87.01
   * - setup WNS, slow, func (ns)
     - +0.459
     - +0.385
   * - hold WNS, fast (ns)
     - +0.071
     - +0.065
   * - static IR drop, VDD
     - 0.157%
     - 0.157%
   * - chains (flops)
     - 1,035 or 1,036
     - 1,037 or 1,041
   * - insertion, slow, max (core / cfg / tdc, ns)
     - 2.053 / 1.797 / 1.819
     - 2.081 / 1.804 / 1.819

The worst setup path is the count loop in bank 3, from the C5 zone select, which the lost count decode now also reads through a tap. The worst hold is an old crossing, ``u_cfg_regs/mask_low_reg[21]`` into its ``clk_core`` shadow copy, whose wires the router moved. The added cells are r20's, with 35 antenna diodes instead of 30 (446 cells of 6,133 um2 in the database), and sign-off counts 411 of them as added.

What stays open
---------------

Placed cells and cell area miss the release 1.2 goals by 134 cells and 4,500 um2, as in r20. They stand in ``signoff/pending``, so release 1.3 is not signed off. The layout is the candidate that the views and the integration notes describe. It was built from copies of the stage's scripts in a variant folder of its own. ``make sat NUM_CORES=6`` at commit f05deaf then built the variant ``sat`` from the committed scripts in 28 minutes and repeated r22 bit for bit: the SHA-1 sums of the routed and final databases, the DEF and the netlist are equal. The GDS files differ, and their content was not compared. ``make signoff`` has not rebuilt release 1.3 from a clean checkout.
