r02: NCAND = 3 through placement
================================

The first synthesis (r01) gave 70,858 cells at NCAND = 4, far above the planned 30,000. No legal NCAND brings the predicted placed count near 30,000, so NCAND was set to 3, the nearest. This run takes the full RTL at NCAND = 3 through synthesis, floorplan, scan replacement and placement at 120 MHz, built with ``make place`` at commit c1c9997 (8 threads).

Synthesis and floorplan
-----------------------

::

   66393  1.9E+06 narwhal_hst
   Chip area for top module '\narwhal_hst': 1899844.553600
   Outline: macros 987667 um2, cells 912230 um2, scan growth 117747 um2 over 8112 flops
   Outline: core 2328.48 x 1663.20 um, 52.10% utilization
   Floorplan: west strip 251.52, columns 703.20, spine 419.04, channels 474.86 um

The floorplan script sizes the outline from the synthesized netlist and the area that scan replacement adds. The core is 1.40:1 at 52.1%.

Placement
---------

From ``scripts/stage_report.tcl`` on ``3_place.odb``::

   cells 73275, sequential 8120, buffers and delay cells 7472
   cell area 1065156 um2, macro area 987667 um2, core 2328.5 x 1663.2 um, utilization 53.0%
   setup slow clk_core: WNS 0.433 ns, TNS 0.00 ns, 0 failing endpoints
   setup slow clk_cfg: WNS 1.265 ns, TNS 0.00 ns, 0 failing endpoints
   setup slow clk_tdc: WNS 3.294 ns, TNS 0.00 ns, 0 failing endpoints
   hold slow: worst slack -0.546 ns at u_bank2/u_fine/u_sram/u_macro/B_DIN[19]

The worst clk_core path runs from the readout's beat index through the candidate and base multiplexers to ``dsp_data``::

   u_readout/s2_index[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   0.908
   ... nine placement buffers on the index fan-out                4.166
   u_readout/_06604_/Y (sg13g2_nand2_1)                     5.726
   u_readout/dsp_data[57]$_DFFE_PN0P_/D                     7.289
   slack (MET)                                              0.433

Half of that path is the buffer tree on the index register, which drives every bit of the 64-bit beat multiplexer. The tracker loop and the SRAM read paths have more slack. Hold is not repaired before the clock tree. The SRAM inputs show the slow-corner hold of the macros, as the budget expects.

.. image:: r02_place.png
   :width: 600

Outcome
-------

Placed timing meets the period with scan flops, clock gates, OCV and uncertainty in, so the trial-netlist criterion (within 5% of the period) holds with margin. Not judged here: hold, clock tree, routing. The readout index fan-out is the first place to look if routing takes the margin.
