r08: readout out of the column channels, split spine tree, schedule set on the routed tree
==========================================================================================

The third closure run, built with 8 threads from the floorplan of r07 (same synthesis, RTL unchanged). It carries the fixes that r07 pointed to: the readout's cells leave the column channels, the spine's clock tree is split in two, and the SRAM branch gets a buffer per bank. The ECO then sets the scheduled clock groups and the port-register regions on sign-off's parasitics before it repairs.

.. image:: r08_base.png
   :alt: routed base layout of r08, cells coloured by unit

Placement
---------

Global placement put 1,199 of the readout's cells in the bank channels, most of them in the east column (523 in bank 2's channel, 381 in bank 3's). A readout net from one channel of a column to the other has to go round the fine SRAMs, which is where r07 lost its setup. Before the first repair these cells now move to the east strip (east column) or to the spine's west edge (west column), at their own height and in their west-to-east order (``flow/readout_strip.tcl``)::

   Readout cells moved out of the u_bank2 channel: 523
   Readout cells moved out of the u_bank0 channel: 210
   Readout cells moved out of the u_bank3 channel: 381
   Readout cells moved out of the u_bank1 channel: 85

Detailed placement legalized them with an average displacement of 2.8 um. The repeaters for nets over 500 um then went into 1,513 nets (878 in r07), since the moved cells lengthen the nets from the channels to the strip.

Clock tree
----------

- The spine's free-running registers hang on a north and a south tap (568 and 38 registers), and the spine's and strips' taps sit at their registers' centroid.
- The SRAM branch has one buffer per bank in the spine beside the bank's channel, where r07 had one per column in a channel, which reached the other channel's leaves round the fine SRAMs (a 0.27 ns spread of the routed leaves).
- Tree buffers over the fanout limit get twins on the same input net: two of the west strip's tap tree (16 loads each, as in r07) and the first buffer of bank 2's tap tree (32 loads).
- The regional trees aim at a target that leaves the SRAM branch and the tracker trees room to reach their offsets by added delay. A first try of this tree on r07's placement left the SRAM pins at -0.265 ns against -0.350 ns, since their branch was already later than the old target allowed.

The clock check on placement estimates after the tree failed only the port registers (0.348 ns, one readout register on a slew buffer at the edge of bank 2's channel). After global routing, on its estimates::

   PASS  insertion  clk_core max 2.236 mean 1.952 min 1.569 ns over 6425 pins, limit 2.7
   PASS  skew       clk_core 0.667 ns with offsets, limit 0.8
   FAIL  ports      clk_core 341 port registers within 0.396 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.293 mean, worst deviation 0.107 ns, limit 0.150
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.234 mean, worst deviation 0.186 ns, limit 0.150

Routing
-------

Global routing ended with no overflow (31.0% of the resources), and its repair left setup at +0.381 ns on its estimates with 51 hold buffers. Detailed routing ended with no violation and no antenna fault.

The base at sign-off
--------------------

Sign-off's timing checks on the base (``signoff run ... -D variant=base --only parasitics,slack,electrical,clocks -j 4``)::

   fail setup/func/slow_1p08V_125C: -2.9101 ns (at least 0), u_bank3/u_fine/c4_odd_valid$_DFF_PN0_/Q to u_readout/s3_data[42]$_DFF_PN0_/D; 446 of 16974 endpoints miss, by 245.3 ns in all
   fail recovery/func/slow_1p08V_125C: -0.071585 ns (at least 0), u_rst_core/stage2$_DFF_PN0_/Q to u_readout/s1_valid$_DFF_PN0_/RESET_B; 3 of 5914 endpoints miss, by 0.201 ns in all
   fail slew/func/slow_1p08V_125C: 53 pins over; worst u_readout/_5061_/C 4.156 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 17 pins over; worst u_bank3/u_zone3/_2170_/Y 435.5 fF (at most 300)

The port skew now passes at every corner, no pin is over the fanout limit, and hold is met (+0.060 ns). The clock check on sign-off's slow parasitics of the base passes everything but the tracker offset::

   PASS  insertion  clk_core max 2.409 mean 2.123 min 1.682 ns over 6425 pins, limit 2.7
   PASS  skew       clk_core 0.727 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.297 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.353 mean, worst deviation 0.040 ns, limit 0.150
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.228 mean, worst deviation 0.187 ns, limit 0.150

Setup did not improve. The worst path runs from bank 3's fine pipeline through the readout's beat multiplexer, whose cells now alternate between the east strip (x = 2,085 to 2,111 um) and the spine's east edge beside the fine SRAMs (x = 1,352 to 1,361 um, y = 877 to 892 um), so that it crosses the east column four times. Its nets carry 1.4 to 2.3 times the wire capacitance that global routing estimated, for example::

   net                   global routing (fF)   flow's extraction (fF)
   u_readout/net20814    198                   282
   u_readout/net27181    156                   322
   u_readout/net27320     34                    79

Over the whole layout, against the flow's own extraction (sign-off's typical corner), global routing's estimates read 501 nets of 100 to 200 fF 1.45 times short (sum; median 1.47) and 113 nets over 200 fF 1.38 times short. Against sign-off's slow extraction, the placement estimates that the ECO uses for its new nets read 1.21 times short at 20 to 50 fF, 1.54 times at 50 to 100 fF and 2.04 times at 100 to 200 fF. The platform's layer values give Metal5 half of Metal4's capacitance per micron, and the long readout nets cross the SRAMs on Metal5 above the macros' Metal4 obstruction; which layer carries the excess was not measured. The gap explains why the repair before routing met setup with a 0.3 ns margin on nets that sign-off then reads 2 to 3 ns late, in r07 as in r08.

ECO round 1
-----------

The ECO now sets the clock schedule on sign-off's parasitics before it repairs (``flow/eco.tcl``). It measures, against the mean of the base registers, the port registers of each tap region, the SRAM pins and each tracker tree, and sizes the delay cells that the tree step put ahead of each tap, ahead of the SRAM branch root and after each tracker gate. Each change is judged on placement estimates, one place in the chains at a time for all groups of a kind together. New nets are timed with 1.4 times the estimated wire capacitance (``ECO_WIRE_SCALE``), from the comparison above. The groups on the base, routed and as expected after sizing::

   ECO clock group region:clock_tap_spine_north28696, 6 pins: error +0.178 ns routed, -0.019 ns expected, delay cells sg13g2_buf_8, sg13g2_buf_2, sg13g2_buf_4
   ECO clock group region:u_readout/clock_tap_east_strip28699, 336 pins: error -0.093 ns routed, +0.006 ns expected, delay cells sg13g2_buf_1, sg13g2_buf_8
   ECO clock group sram:, 16 pins: error -0.003 ns routed, -0.003 ns expected, delay cells sg13g2_buf_16, sg13g2_buf_1, sg13g2_dlygate4sd2_1
   ECO clock group tracker:u_bank1/u_track_gate/u_cell, 360 pins: error +0.161 ns routed, -0.013 ns expected, delay cells sg13g2_buf_2, sg13g2_dlygate4sd1_1, sg13g2_buf_4
   ECO clock group tracker:u_bank3/u_track_gate/u_cell, 360 pins: error +0.161 ns routed, -0.015 ns expected, delay cells sg13g2_buf_2, sg13g2_dlygate4sd1_1, sg13g2_buf_4

Repair then stopped at -1.386 ns on its own view, on the same beat path, after 90 resized cells and 3 buffers::

   460* |  2 |  83 |  3 |  0 |  23 | +0.0% | -1.386 | -226.3 | -1.4 | 384 | u_readout/s3_data\[42\]$_DFF_PN0_/D

The first run of this round stopped after detailed routing with ``[ERROR STA-0341] incomplete command at end of file``, because the ECO script was changed on disk while it ran; OpenROAD reads its script command by command. The round was run again from a copy of the scripts, unchanged since. Moving the base's results to the variant name ``base`` also left the base's KLayout technology pointing at the old variant's technology LEF, so that its merged GDS lost every via (sign-off's LVS: 78,391 opens, 1,168,101 database shapes missing from the GDS); the technology was written again and the GDS merged again before the ECO's finish.

What is still open
------------------

- Setup on the readout's beat path. Moving the channel cells out did not shorten it: the beat multiplexer now spans the east strip and the spine's east edge, and the repair before routing sees its nets 1.4 to 2 times lighter than sign-off does. The next run should keep the readout as one group in the east strip (a placement region failed to converge in r07, so a move of the spine's readout cells after global placement is the candidate) and give the flow's estimates the measured scale, in placement and global routing as in the ECO.
- Recovery from the core reset synchronizer to three readout registers (-0.072 ns at the base): the reset net was buffered as a chain of buf_1 cells with seven loads each.
- The tracker offset at the base (+0.228 ns mean, worst 187 ps off); the ECO sizes the tracker chains for it.
- ECO round 1 on r08 and its sign-off had not finished when this record was written.
