r04: the skew-schedule tree in the flow
=======================================

r03's placement (commit 7bf29ba) taken again through the tree step, now with ``flow/cts.tcl`` at commit f160cdc: the SRAM clock pins leave the clock nets before the tree builder, come back on an early branch from the clk_core port, the tracker gates' output nets are delayed, and the three trees are brought to one mean insertion before the constraints are read again and timing is repaired. The run was stopped during global routing, because the RTL then changed (r05), so only the tree is judged here.

``scripts/clock_check.tcl`` on ``4_cts.odb`` at the slow corner, placement parasitics::

   PASS  insertion  clk_core max 2.241 mean 1.982 min 1.563 ns over 6269 pins, limit 2.7
   PASS  skew       clk_core 0.677 ns with offsets, limit 0.8
   PASS  insertion  clk_cfg max 2.026 mean 1.970 min 1.940 ns over 443 pins, limit 2.7
   PASS  insertion  clk_tdc max 2.001 mean 1.970 min 1.939 ns over 1418 pins, limit 2.7
   INFO  means      clk_core 1.946, clk_cfg 1.970, clk_tdc 1.970, spread 0.024 ns
   PASS  ports      clk_core 275 port registers within 0.196 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.354 mean, worst deviation 0.038 ns
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.162 mean, worst deviation 0.067 ns
   PASS  hold       393 hold buffers, 6418 um2 of 1162985 um2 standard cells (0.55%), limit 8%
   Worst slack at the slow corner after the tree: setup 0.294 ns, hold 0.052 ns
   Worst slack at the fast corner after the tree: setup 2.994 ns, hold 0.049 ns

Against the stock tree of r03, measured the same way on its routed database with sign-off's slow extraction, the hook brings the three mean insertions together (r03: clk_core 2.215, clk_cfg 0.934, clk_tdc 1.071 ns, spread 1.28 ns), which removes the cause of r03's shift-mode hold misses on the cfg outputs, and it needs 393 hold buffers instead of 1,444.

.. list-table::
   :header-rows: 1

   * - figure
     - r03, stock tree, routed
     - r04, tree hook, after the tree
   * - clk_core insertion max
     - 2.493 ns
     - 2.241 ns
   * - spread of the three means
     - 1.280 ns
     - 0.024 ns
   * - SRAM pin offset (target -0.35 ns)
     - +0.067 ns (no schedule)
     - -0.354 ns
   * - tracker offset (target +0.15 ns)
     - -0.050 ns (no schedule)
     - +0.162 ns
   * - hold buffers
     - 1,444 (1.95%)
     - 393 (0.55%)

Not judged: the routed tree. Routing parasitics move these figures, and the check must run again on r05's routed database with sign-off's extraction.
