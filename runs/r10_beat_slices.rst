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

The variant ``r10eco`` that was started first was lost with its machine before it ended. The whole flow was then rebuilt on a new machine with ``make eco`` at commit 2b2afab (6 threads). The base came out as before, with 25.50% of the routing resources used and the same slack before repair (setup +0.592 ns, hold +0.032 ns), so r10 repeats exactly from committed files.

The round set the scheduled clock groups on sign-off's parasitics. The tracker tree of bank 1 had the largest error (+0.169 ns routed, -0.001 ns expected after sizing), and the east strip's port-register region the next (-0.180 ns routed, -0.045 ns expected). Repair found the four slew misses at the SRAM address pins, inserted one buffer and one hold buffer, and 147 nets were rerouted with no router violation and no antenna fault.

Sign-off's timing checks on this layout (``--only parasitics,slack,electrical,clocks``) pass setup (+0.437 ns at the slow corner), hold (+0.017 ns at the fast corner, into bank 3's coarse SRAM data input), output hold, recovery, removal and the port skew (0.110 ns) in both modes. The slew misses are unchanged::

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_bank3/u_fine/u_sram/u_macro/B_ADDR[5] 0.7264 ns (at most 0.5952)

The clock check on sign-off's slow parasitics of this layout passes every target, with the tracker registers at +0.155 ns mean (worst 0.042 ns off) and the SRAM pins at -0.340 ns (worst 0.024 ns off)::

   PASS  skew       clk_core 0.548 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.115 ns, limit 0.3
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.155 mean, worst deviation 0.042 ns, limit 0.150
   CLOCK CHECK PASSED

The path into the worst pin shows why repair could not help. The net at the pin is 43 um long and carries 20 fF, but its o21ai_1 driver, the only size of that cell, is driven by an inv_1 that carries 0.217 pF with a slew of 1.1 ns::

   2    0.217    1.107    0.895    3.659 v u_bank3/u_fine/_3166_/Y (sg13g2_inv_1)
                 1.117    0.091    3.750 v u_bank3/u_fine/_3261_/A2 (sg13g2_o21ai_1)
   1    0.020    0.545    0.719    4.469 ^ u_bank3/u_fine/_3261_/Y (sg13g2_o21ai_1)
                 0.726    0.001    4.469 ^ u_bank3/u_fine/u_sram/u_macro/B_ADDR[5] (RM_IHPSG13_2P_256x32_c2_bm_bist)

The inverter meets the cells' own limit of 2.5 ns, so repair_design does not touch it, and resizing or buffering the pin's net cannot make the o21ai_1 faster. The ECO stage now grows, one size at a time, either the gate at each SRAM input over its limit or, where that gate's slowest input is already slower than the pin's limit, the cell that drives it, until the pin meets the limit with 0.05 ns to spare. Tried on this layout with sign-off's parasitics, the step took the four inverters to inv_2, and the one behind B_ADDR[5] to inv_4, and the pins ended between 0.485 and 0.506 ns.

ECO round 1 with the SRAM input step
------------------------------------

``make eco`` with the new step, on the same base and sign-off's same parasitics of it. The clock groups came out as in the first try. The step grew the same four inverters, and repair then inserted two buffers in five nets. 101 nets were rerouted, with no router violation and no antenna fault::

   ECO SRAM input slew: u_bank3/u_fine/u_sram/u_macro/B_ADDR[5] at 0.578 ns (limit 0.5952), u_bank3/u_fine/_3166_ sg13g2_inv_2 to sg13g2_inv_4
   ECO SRAM input slew: u_bank3/u_fine/u_sram/u_macro/B_ADDR[5] ends at 0.506 ns, limit 0.5952
   ECO: 101 nets changed or new

Sign-off's timing checks on the rerouted layout (``--only parasitics,slack,electrical,clocks``) pass every item in both modes. The only failure was the pending row for the slew misses, which nothing failed under any more::

   pass slew/func/slow_1p08V_125C: 0 pins over; worst u_bank3/u_fine/u_sram/u_macro/B_ADDR[5] 0.5064 ns (at most 0.5952)
   pass setup/func/slow_1p08V_125C: 0.43729 ns (at least 0), u_readout/outstanding[2]$_DFF_PN0_/Q to u_bank3/u_pipe_gate/u_cell/GATE
   pass hold/func/fast_1p32V_m40C: 0.017142 ns (at least 0), u_bank3/u_coarse/c5_data[3]$_DFF_PN0_/Q to u_bank3/u_coarse/u_sram/u_macro/B_DIN[3]
   pass port_skew/func/slow_1p08V_125C/clk_core: 0.10989 ns (at most 0.5)

The clock check on sign-off's slow parasitics of this layout passes every target (``CLOCK CHECK PASSED``), with the figures of the first try to within 1 ps: tracker registers +0.154 ns mean, worst 0.042 ns off; SRAM pins -0.340 ns, worst 0.024 ns off; clk_core skew with offsets 0.548 ns; 528 hold buffers, 0.71% of the standard-cell area.

.. list-table::
   :header-rows: 1

   * - sign-off timing checks, slow corner unless named
     - r10 base
     - ECO, first try
     - ECO with the SRAM input step
   * - setup WNS (ns)
     - +0.592
     - +0.437
     - +0.437
   * - hold WNS, fast (ns)
     - +0.032
     - +0.017
     - +0.017
   * - slew pins over
     - 4
     - 4
     - 0
   * - worst SRAM address slew (ns, limit 0.595)
     - 0.726
     - 0.726
     - 0.506
   * - tracker offset, mean / worst (ns)
     - +0.219 / 0.186
     - +0.155 / 0.042
     - +0.154 / 0.042
   * - clk_core port registers (ns)
     - 0.275
     - 0.115
     - 0.115

Figures of the ECO layout from the flow's final report: 79,061 cells, 1,210,150 um2 of standard cells, 57.1% utilization.

Hold at the fast corner keeps 17 ps into bank 3's coarse SRAM data input, which is thin. The ECO repairs hold towards a margin of 0.08 ns, but its hold repair reported this pin as its worst endpoint (+0.018 ns), inserted no buffer and ended with +0.087 ns at another endpoint. The log gives no reason for leaving the pin, and it was not looked into further.

.. image:: r10_eco.png

Whole sign-off run
------------------

The committed views were rebuilt from this layout (``make views-build``, ``make views-refresh``), the pending list was removed, and the whole run was made with ``signoff run signoff/narwhal_hst.toml -j 14 --record``. It passed every check, both modes at every corner::

   PASS  slack        39 of 39 items passed, 194 s
   PASS  electrical   19 of 19 items passed, 190 s
   PASS  lvs          11 of 11 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 5289 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS narwhal_hst: 30 passed; not applicable: frozen, levels, faults, record

Its figures include 79,053 placed cells, 1,210,150 um2 of standard cells, 112.3 mW at the typical corner on the sustained workload, and a static drop of 0.105% (VSS) and 0.093% (VDD). They are in ``signoff.csv``.

The project's own checks (``make own-checks``) were run on the same output and pass: the four-state check and its bad case, the GDS extent check and its bad case, the scan shift simulation of sign-off's final netlist (8 chains of 1,035 or 1,036 flops, each ``PASS``), the clock check on sign-off's slow parasitics (``CLOCK CHECK PASSED``), and the LEF and Liberty checks with their bad inputs. The same layout checks had already passed on the base (placement, macros, grid, routing, antenna, DRC, LVS; ``--only``, 8 threads).

