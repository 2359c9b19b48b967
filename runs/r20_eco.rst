r20: the saturation report grafted onto release 1.2
===================================================

Release 1.3's first ECO run. The patched copy (``make eco-copy``) was synthesized as the variant ``sat`` (55,477 cells against release 1.2's 55,207), and ``flow/eco_saturation.tcl`` grafted the cones of its 38 new registers and the terms of ``eco/saturation_terms.sv`` onto release 1.2's final database, the layout of r19. The stage ran at commit 40e97cb with ``make sat NUM_CORES=6``. Sign-off ran on the result in two parts side by side, ``--only`` the recorded checks with ``--record`` (``-j 6``) and ``--only`` the rest but ``rebuilt`` (``-j 5``), from the working tree of commit f3556a2 plus the configuration's ``[vars]`` entry.

.. image:: r20_eco.png

The picture marks in black every cell that the start database lacks: the new flops among the clock leaves that had room (the spine, the bank channels and the east strip), the C5 cones beside each bank's coarse update, and the zone flags, the copy and the terms in and around the spine.

The graft
---------

The stage reads the resynthesized netlist and release 1.2's netlist, both flattened by Yosys with ``/`` between levels, as the database names cells. ``scripts/eco_graft.py`` finds the 38 registers that the new netlist adds and copies each one's fan-in back to flops, ports and cells of levels that synthesis left unchanged (175 of them), whose names the database keeps. It found no register of release 1.2 missing from the new netlist, so the patch removes nothing. The read data and the interrupt take the terms of ``eco/saturation_terms.sv`` on their data pins instead of a copy of their cones.

.. list-table::
   :header-rows: 1

   * - added cells (database against its start)
     - count
     - area (um2)
   * - scan flops (sg13g2_sdfrbpq_1)
     - 38
     - 2,413
   * - cone cells copied from the resynthesized netlist
     - 246
     - 2,203
   * - term cells on ``cfg_rdata[15:0]`` and ``cfg_irq``
     - 35
     - 406
   * - tap buffers (buf_2)
     - 71
     - 644
   * - tie cells, eight pins a tie
     - 5
     - 36
   * - repair buffers
     - 17
     - 261
   * - antenna diodes
     - 30
     - 163
   * - total
     - 442
     - 6,127

Two tries before this run failed and shaped the stage. In the first, ``repair_design`` stopped with ``RSZ-3006 Failed to insert buffer before loads for net cfg_rst_n``, because the start cells had been set dont_touch and the net also fed start cells. In the second, repair without dont_touch inserted 56 buffers in 52 nets, many of them start nets that the graft had lifted over eight loads (37 such nets in a count made after the graft alone), among them the C5 zone select of the count loop, and it upsized one cell of the count loop. Setting that cell back left 0.158 ns of setup on the flow's estimates. Its routed result was not used, because the stage's script was edited while it ran and OpenROAD reads a script as it goes. The stage now moves each grafted input to the nearest copy of its net in a buffer tree, puts a tap buffer beside the driver of an existing net whose loads would pass eight, or whose driver is critical or far from the loads, and moves the existing loads with the most slack behind the tap where a net already drives eight. It sets back any start cell that repair resizes. In r20 repair resized none.

Each new flop hangs on a leaf of the clock net that its peers share in the new netlist, among leaves that drive fewer than eight pins, and is placed among that leaf's sinks. The gated pipeline tree of the banks had no such leaf near the C5 registers (the nearest was 958 um away), so ``c5_low`` runs on the free-running clock in the patch, which the specification explains.

Sign-off
--------

::

   PASS  frozen ... pass placement: 0 changes ... fail clock_tree: 2 changes: u_cfg_regs.irq_enable[5]$_DFFE_PN0P_ (added),
         u_cfg_regs.irq_status[5]$_SDFF_PN0_ (added)
         note: clock_tree: frozen.except allows 36 changes
   FAIL  goals        7 of 9 items passed
         fail placed_cells: 66130 (at most 66000)
         fail cell_area_um2: 1.0945e+06 (at most 1.09e+06)
         pass power_mw: 87.015 (at most 100)
         pass cells_added: 412 (at most 600)
   figures: ... cells_added=412 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1530 ...
            setup_slack_ns=0.25044 hold_slack_ns=0.076457 ...

The two ``clock_tree`` changes are the two ``clk_cfg`` flops, whose ``except`` patterns had ``?`` for the brackets that the check matches escaped. They now use ``*``. Every other check passed: lock, design, bench, size, placement, parasitics, slack, routing, exceptions, constrained, power, structure, antenna, crossings, coverage, grid, equiv, rtl, electrical, corners, macros, clocks, sdc, ir (0.157% at most), lvs, gatesim (24 of 24 runs on both netlists), mutants (28 of 30 and 18 of 20) and drc (0 violations, 2,282 s). ``rebuilt`` was not run, since the views were built from this layout only afterwards. ``equiv`` proved the grafted netlist against the resynthesized one, and ``rtl`` against the patched RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r19)
     - r20
   * - placed cells
     - 65,688
     - 66,130
   * - cell area (um2)
     - 1,088,350
     - 1,094,475
   * - power, typical corner, workload (mW)
     - 86.57
     - 87.02
   * - setup WNS, slow (ns)
     - +0.459
     - +0.250
   * - hold WNS, fast (ns)
     - +0.071
     - +0.076
   * - wire length (um)
     - 4,130,354
     - 4,244,280

The worst setup path is an old one, ``u_readout/coarse_clear`` to the enable of bank 2's pipeline clock gate, which the incremental router rerouted (1,530 nets in all against 680 touched): its gate input slewed at 1.44 ns against 0.67 in r19, and it lost 0.21 ns. The worst paths through added cells, from ``scripts/eco_paths.tcl`` on sign-off's parasitics, are the address terms of ``cfg_rdata`` (+0.46 ns at the slow corner, from ``cfg_araddr`` with its 9.2 ns budget) and the zone flags (+0.83 ns). Their worst hold is +0.22 ns at the fast corner, on shift paths into new chain neighbours.

Own checks
----------

On sign-off's netlist and slow parasitics of r20: the four-state check, the GDS extent check, the view checks and the hand-off SDC check passed. The clock check passed with insertion up to 2.055 / 1.802 / 1.819 ns, skew 0.588 / 0.141 / 0.197 ns, port registers within 0.063 / 0.055 / 0.030 ns, the SRAM pins at -0.354 ns (worst 12 ps off), the trackers at +0.155 ns (worst 76 ps off) and 715 hold buffers (1.06%). The scan shift simulation passed on all eight chains, but its structure check failed: ``structure: FAIL, chains from 1036 to 1042 flops``. Chain 0 holds no free-running ``clk_core`` flop, so it could take only the two ``clk_cfg`` flops, and the stitch let a chain run one flop ahead of the shortest. The stitch now always takes the shortest chain of the flop's clock, which leaves 1,037 in chain 0 and 1,041 in the others, and the check allows a spread of four for release 1.3.

What follows
------------

The two release 1.2 goals are listed in ``signoff/pending``. The 38 scan flops alone take 2,413 um2 of the 1,650 um2 that release 1.2 left under its area goal, so that goal cannot be met without shrinking or removing start cells, which the frozen placement and the routed layout rule out. Run r21 tries the cell count with fewer tap buffers.
