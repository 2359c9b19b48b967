r09b: fitted wire estimates with r08's readout placement
=========================================================

The fifth closure run, built with 8 threads from the floorplan of r08 (same synthesis, RTL unchanged) with the flow of commit 936d34b: the wire estimates fitted to sign-off's extraction (``flow/parasitics.tcl``, see ``r09_fitted_estimates.rst``) and r08's move of the readout's channel cells to the east strip and the spine's west edge. It tests the fitted estimates alone, after r09's whole-strip readout failed to route.

.. image:: r09b_base.png
   :alt: routed base layout of r09b, cells coloured by unit

Placement, tree and global routing
----------------------------------

Global placement put 1,399 readout cells in the bank channels (621 in bank 2's, 477 in bank 3's, 213 in bank 0's, 88 in bank 1's), which moved as in r08. Timed with the fitted values, the readout's stage-3 register had +0.28 ns of setup slack on the placement (r08's placement: -1.23 ns with the same values; r09's whole-strip readout: +1.51 ns). The repeaters for nets over 500 um went into 1,624 nets.

After the tree, on placement estimates: setup +0.309 ns, hold +0.120 ns, and the clock check passed every item::

   PASS  insertion  clk_core max 2.219 mean 2.027 min 1.669 ns over 6425 pins, limit 2.7
   PASS  skew       clk_core 0.550 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.079 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.309 mean, worst deviation 0.049 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.193 mean, worst deviation 0.085 ns, limit 0.150
   PASS  hold       554 hold buffers, 9047 um2 of 1212665 um2 standard cells (0.75%), limit 8%

Global routing ended with no overflow (31.76% of the resources). Its repair on the fitted estimates reached +0.277 ns, short of its 0.3 ns margin on one readout endpoint, with 20 hold buffers. On global-routing estimates the clock check failed only the tracker offset (+0.305 ns mean, worst 0.238 ns off): the fitted layer values are those of signal wires at minimum spacing, while the tree's wires have a wider spacing rule, and their extraction per Steiner micron on r08 (0.142 fF) equals the platform's clock value (0.145 fF). Detailed routing ended with no violation and no antenna fault.

The base at sign-off
--------------------

Sign-off's timing checks on the base (``signoff run ... -D variant=r09b --only parasitics,slack,electrical,clocks -j 8``)::

   fail setup/func/slow_1p08V_125C: -0.50837 ns (at least 0), u_bank2/u_fine/c4_word_valid$_DFF_PN0_/Q to u_readout/s3_data[11]$_DFF_PN0_/D; 14 of 16974 endpoints miss, by 1.968 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank3/u_zone0/cand_count[26]$_DFFE_PN0P_/Q 308.2 fF (at most 300)
   fail pending/port_skew/*: nothing fails under the pending row narwhal_hst:clocks:port_skew/*: remove the row

Against r08's base, setup went from -2.910 ns on 446 endpoints (-245.3 ns in all) to -0.508 ns on 14 (-1.968 ns), the recovery miss and all 53 slew pins are gone, and 1 capacitance pin is left of 17. Hold is met at every corner (+0.060 ns fast), and the port skew passes at every corner (0.178 ns). Wire capacitance at the slow corner is 1,100 pF.

The worst paths still run from a bank's fine capture or slot-base registers through the readout's select tree, where single gates drive long nets: a nand2_1 of bank 2's fine pipeline drives 141 fF, and a nand4_1 in the tree 111 fF with a 1.98 ns slew. These are the nets whose extraction lies furthest above the fitted average.

The clock check on sign-off's slow parasitics of the base::

   PASS  insertion  clk_core max 2.452 mean 2.097 min 1.644 ns over 6425 pins, limit 2.7
   FAIL  skew       clk_core 0.808 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.169 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.353 mean, worst deviation 0.039 ns, limit 0.150
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.284 mean, worst deviation 0.268 ns, limit 0.150
   PASS  hold       642 hold buffers, 10484 um2 of 1215604 um2 standard cells (0.86%), limit 8%

The tracker trees come out late, as they did in r08 (+0.228 ns): both failures are the tracker registers, which the ECO sets on sign-off's parasitics.

Figures of the base from the flow's final report: 78,739 cells, 1,215,604 um2 of standard cells, 57.2% utilization.

ECO round 1
-----------

ECO round 1 (variant ``eco``, 8 threads) was started from this base with sign-off's parasitics of it. Its own timing before repair read -0.442 ns, and after repair +0.114 ns, with 315 nets changed and rerouted. The machine that ran it was replaced while the round was writing its GDS, so the round's layout was never read by sign-off or by the clock check, and nothing is claimed for it. It was not run again, because r10 had by then replaced r09b as the closure candidate.
