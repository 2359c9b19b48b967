r03: first full pass to GDS
===========================

The first run through every stage: scan chains stitched after global placement, the tree step with the tool's own clock tree (the project's skew-schedule hook was not ready yet), global and detailed routing on Metal1 to Metal5, fill and GDS. It was built from commit 7bf29ba with 12 threads, restarting from the saved placement whenever a later stage's constraints changed.

Two restarts
------------

The first tree step stopped making sense at once::

   [INFO RSZ-0094] Found 8943 endpoints with setup violations.
          0* | ... |   -9.799 | ... | u_lane1/drop_count\[1\]$_DFFE_PN0P_/RESET_B

The flow left ``scan_mode`` free so that hold repair would see shift paths. Through the reset synchronizers' bypass that put the port's input delay on every reset pin. ``scan_mode`` is static, so the flow now holds it at 0 and leaves only ``scan_en`` free. The second attempt showed 1,419 endpoints at -7.16 ns, all from ``scan_en`` and ``scan_in`` into clk_tdc flops at an arbitrary phase. The flow's constraints no longer time those two ports into clk_tdc, since the shift mode times them against its one test clock.

Tree, global and detailed route
-------------------------------

From ``scripts/stage_report.tcl`` after the tree (placement parasitics) and after global routing::

   4_cts   setup slow clk_core: WNS 0.215 ns, TNS 0.00 ns, 0 failing endpoints
   4_cts   hold slow: worst slack 0.047 ns; hold fast: worst slack 0.048 ns
   5_1_grt setup slow clk_core: WNS -0.189 ns, TNS -0.86 ns, 23 failing endpoints
   [INFO RSZ-0032] Inserted 1316 hold buffers.

Global routing had no overflow (28.8% of the resources used, Metal2 at 51.7%). Detailed routing went from 22,519 violations after the first iteration to none, in 59 minutes on 12 threads, and antenna repair left no violation::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Routed timing
-------------

With the flow's own extracted parasitics (``6_final.spef``) the readout's beat path fails by 2.1 ns::

   cells 79040, sequential 8122, buffers and delay cells 12714
   cell area 1209203 um2, macro area 987667 um2, core 2328.5 x 1663.2 um, utilization 56.7%
   setup slow clk_core: WNS -2.121 ns, TNS -118.14 ns, 218 failing endpoints
   setup slow clk_cfg: WNS 1.725 ns; setup slow clk_tdc: WNS 3.088 ns

   u_readout/s2_index[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)    3.503
   u_readout/_06571_/Y (sg13g2_nand3_1)   0.214 pF   2.321   7.934
   u_readout/_06572_/Y (sg13g2_nand3_1)   0.053 pF   1.384   9.318
   u_readout/place21861/X (sg13g2_buf_1)   0.189 pF   0.931  10.657
   u_readout/dsp_data[57]$_DFFE_PN0P_/D                     12.018
   slack (VIOLATED)                                         -2.121

The beat multiplexer gathers fine words from the capture flops of four banks in both SRAM columns and candidates from 16 trackers, and feeds the output register in the east strip in the same cycle. Placement estimates hid the wires (+0.43 ns at r02), global routing showed -0.19 ns, and the extracted wires cost another 1.9 ns.

Fix
---

One more register stage between the beat multiplexer and the output register, so that the long wires end in a register and the output side starts from a local one (an RTL change after freeze, for this reason). The tree hook with the skew schedule is now in the flow as well. Both need a new run from the tree step (RTL: from synthesis).

Not checked here: the skew targets (the tool's own tree has no schedule), and any figure at sign-off's own extraction, which the sign-off run of this database gives.

Sign-off
--------

``signoff run signoff/narwhal_hst.toml -j 8`` on this database (configuration at commit 0d103bc) passed lock, design, bench, size, coverage, mutants, gatesim, structure, equiv, rtl, placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc, constrained and exceptions. Its own extraction at the slow corner with 5% OCV::

   fail setup/func/slow_1p08V_125C: -6.4394 ns (at least 0), scan_in[7] to u_lane2/u_fifo/entry[4][16]$_DFFE_PP_/SCD; 606 of 16662 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.053772 ns (at least 0), u_bank3/u_coarse/c5_addr[8]$_DFF_PN0_/Q to u_bank3/u_coarse/u_sram/u_macro/B_ADDR[8]; 19 of 16598 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.98598 ns (at least 0), u_lane1/u_fifo/wr_gray[3]$_DFF_PN0_/Q to u_lane1/u_fifo/u_wr_ptr_sync/stage1[3]$_DFF_PN0_/D; 44 of 16225 endpoints miss
   fail output_hold/shift/slow_1p08V_125C: -0.54117 ns (at least 0), u_cfg_regs/cfg_irq$_DFF_PN0_/Q to cfg_irq; 39 of 112 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 58 pins over; worst u_readout/index[0]$_DFFE_PN0P_/Q 460.5 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 450.82 ps (at most 150), u_readout/rb_req[3]$_DFF_PN0_/CLK; 4 of 8114 pins over
   pass drop/VSS: 0.18467 % (at most 3), 2.22 mV; pass drop/VDD: 0.10958 % (at most 3), 1.31 mV
   pass total: 121.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass top/narwhal_hst: compared 229605 instances, 79711 nets and 275 ports

The scan-input miss and the shift-mode hold misses on the synchronizers' functional inputs came from the constraints, which were corrected at commit a0809d8 (shared crossing exceptions, scan inputs not timed into clk_tdc). Timing and crossings run again on the same database with the corrected constraints leave the readout path as the worst setup miss (-3.04 ns) and the hold misses at SRAM inputs, one chain start and the shift-mode cfg outputs; crossings then pass. The DRC check passed (862 rules). Its KLayout report still lists 2,070 M2.b and 8 NW.b1 markers, all on y = 831.6 um where the two fine SRAMs of a column abut, between the macros' own shapes, which the check does not count inside the kit's black boxes. The floorplan now keeps two rows between the fine SRAMs all the same. The whole run ended in ``SIGNOFF FAIL narwhal_hst (not signed off): 25 passed; failed: crossings, slack, clocks, electrical, record``; the record failed because ``runs/signoff.csv`` did not exist yet. The SRAM read paths at sign-off's slow extraction have +0.435 ns (512x32) and +1.678 ns (256x32) of slack without the SRAM clock offset.

The project's own checks on this database: the scan shift simulation of sign-off's final netlist passes all eight chains (1,014 flops each, two lockup latches); ``scripts/clock_check.tcl`` with sign-off's slow extraction passes insertion (2.493 ns max), skew (0.621 ns), port registers (0.187 ns) and hold-buffer area (1.95%), and fails the skew schedule, which the stock tree does not build.

.. image:: r03_final.png
   :width: 600
