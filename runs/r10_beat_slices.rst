r10: the readout's stage-2 beat select split by bank
=====================================================

The sixth closure run and an RTL change, built from synthesis to the routed base with 6 threads at commit f60aae1 (the flow of commit 17e8665 with the RTL and readout placement below), and then given ECO round 1. Its reason comes from two reports: r08's sign-off path report, whose worst setup path (-2.910 ns) ran through a beat select tree that mixed the bits of all four banks and alternated between the spine and the east strip, and r09's global routing, which did not converge once the whole tree sat in the east strip (``r09_fitted_estimates.rst``). The record strings interleave the banks (zone z is bank z % 4's zone z / 4), so every beat of candidates or slot bases mixes banks, and a synthesized OR tree over them cannot be placed beside its sources.

The change
----------

``rtl/nw_beat_slice.sv`` holds one bank's share of stage 2: copies of the stage-2 select registers and the gates that select the bank's own bits of the beat, zero elsewhere. ``nw_readout`` instantiates one slice for each bank and takes the OR of the four slices and the header into stage 3. Function and latency are unchanged. ``flow/readout_strip.tcl`` moves every readout cell west of the east strip into it except the slices, which stay where placement puts them, with their banks.

Checks run on the changed RTL: sign-off's design and bench checks (16 of 16), coverage, and the mutation check, which catches 28 of 30 and 18 of 20 with the same four survivors as before (the SRAM-enable survivor is now numbered 16). Gate-level simulation, equivalence and the layout checks were not run on it.

.. image:: r10_base.png
   :alt: routed base layout of r10, cells coloured by unit

Placement, tree and global routing
----------------------------------

The readout cells left outside the slices moved to the east strip: 219 from the spine and 695 from the bank channels (2,097 and 1,399 in r09). The slices sit in their banks' channels, among the zone trackers. Timed with the fitted values, the readout's stage-3 register had +1.10 ns of setup slack on the placement (r09b: +0.28 ns). A first build of the same commit with 4 threads through global routing gave the same figures at every step that was compared (moved cells, repeaters, slack after the tree and at global routing, hold buffers).

After the tree, on placement estimates: setup +0.105 ns and hold +0.120 ns, and the clock check passed every item (insertion 2.156 ns, skew 0.541 ns, port registers 0.141 ns, SRAM pins -0.298 ns mean with the worst 58 ps off, trackers +0.195 ns with the worst 87 ps off, 477 hold buffers, 0.64%).

Global routing ended with no overflow and used 25.50% of the resources (r09b: 31.76%). Its repair found no setup violation within its 0.3 ns margin and added 49 hold buffers. On its estimates the clock check failed only the tracker offset (+0.217 ns mean, worst 0.175 ns off). Detailed routing ended with no violation and no antenna fault.

The base at sign-off
--------------------

Sign-off's timing checks on the base (``signoff run ... -D variant=r10 --only parasitics,slack,electrical,clocks -j 6``)::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bank3/u_fine/u_sram/u_macro/B_ADDR[5] 0.7264 ns (at most 0.5952), u_bank3/u_fine/u_sram/u_macro/B_ADDR[3] 0.6319 ns (at most 0.5952)
   fail slew/shift/slow_1p08V_125C: the same 4 pins
   fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row narwhal_hst:slack:setup/func/slow_1p08V_125C: remove the row
   fail pending/port_skew/*: nothing fails under the pending row narwhal_hst:clocks:port_skew/*: remove the row

Setup is met at every corner in both modes, +0.592 ns at the slow corner in ``func`` (r09b's base: -0.508 ns on 14 endpoints; r08's: -2.910 ns on 446). The worst path now runs from the readout's credit counter to bank 3's pipeline clock gate. Hold is met (+0.032 ns at the fast corner), recovery and removal are met, the port skew passes (0.240 ns), and no pin is over the capacitance or fanout limit. Four address pins of bank 3's fine SRAM are over the macro's 0.595 ns slew limit at the slow corner. Wire capacitance at the slow corner is 812 pF (r09b: 1,100 pF).

The clock check on sign-off's slow parasitics of the base::

   PASS  insertion  clk_core max 2.049 mean 1.760 min 1.313 ns over 6451 pins, limit 2.7
   PASS  skew       clk_core 0.736 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.275 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.389 mean, worst deviation 0.049 ns, limit 0.150
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.219 mean, worst deviation 0.186 ns, limit 0.150
   PASS  hold       526 hold buffers, 8589 um2 of 1209846 um2 standard cells (0.71%), limit 8%

Figures of the base from the flow's final report: 78,988 cells, 1,209,846 um2 of standard cells, 57.0% utilization.

ECO round 1
-----------

ECO round 1 (variant ``r10eco``, 6 threads) started from this base with sign-off's parasitics of it; it had not ended when this record was written, and neither its layout nor sign-off's view of it is judged here.
