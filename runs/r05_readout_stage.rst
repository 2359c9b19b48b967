r05: readout register stage and tree hook, through the tree
===========================================================

The RTL with the readout's beat register (commit 6a527eb) and the fine SRAMs two rows apart (9734bb6), built from synthesis with the tree hook, 8 threads. At the time of this record the run had passed the tree step and was in global routing; routing, GDS and sign-off of this run are still to come.

The flow's own report after the tree, both corners loaded::

   Worst slack at the slow corner after the tree: setup 0.659 ns, hold 0.061 ns
   Worst slack at the fast corner after the tree: setup 2.672 ns, hold 0.050 ns

``scripts/clock_check.tcl`` on ``4_cts.odb``, slow corner, placement parasitics::

   PASS  insertion  clk_core max 2.386 mean 1.991 min 1.664 ns over 6417 pins, limit 2.7
   PASS  skew       clk_core 0.722 ns with offsets, limit 0.8
   INFO  means      clk_core 1.953, clk_cfg 1.986, clk_tdc 1.959, spread 0.033 ns
   PASS  ports      clk_core 341 port registers within 0.140 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.261 mean, worst deviation 0.135 ns
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.172 mean, worst deviation 0.056 ns
   PASS  hold       699 hold buffers, 11414 um2 of 1155363 um2 standard cells (0.99%), limit 8%

Setup after the tree rose from +0.294 ns (r04, old readout) to +0.659 ns. The SRAM offset lands 0.09 ns short of its target on average and 0.135 ns at worst, inside the 0.150 ns limit but with little margin; routing will move it, so the routed check decides.
