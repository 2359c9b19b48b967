r03: first full pass to GDS
===========================

The first run through every stage: scan chains stitched after global placement, the tree step with the tool's own clock tree (our skew-schedule hook was not ready yet), global and detailed routing on Metal1 to Metal5, fill and GDS. It was built from commit 7bf29ba with 12 threads, restarting from the saved placement whenever a later stage's constraints changed.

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

.. image:: r03_final.png
   :width: 600
