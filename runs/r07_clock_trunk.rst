r07: clock trunk, gates in the spine and long wires at placement
===============================================================

The second closure run, built with 8 threads from the synthesis of r06 (the RTL did not change). It carries the fixes that r06 pointed to before routing: the bank clock gates in the spine, repeaters on long nets right after placement, a core inset at the west and east die edges, and, after a first tree that failed the skew target, a ``clk_core`` trunk with one tap per region. Tree experiments ran as a separate variant from the placement of this run with 6 threads.

What the estimates miss
-----------------------

Before this run each net's wire capacitance on placement estimates was compared with sign-off's typical extraction of the r06 release layout, for a sample of 2,107 nets from 50 um up. Most long nets come out shorter than estimated, but a tail comes out much longer:

.. list-table::
   :header-rows: 1

   * - net span (um)
     - nets
     - extracted / estimated, sum
     - median
     - 90th percentile
   * - 300 to 500
     - 467
     - 1.25
     - 0.86
     - 1.27
   * - 500 to 800
     - 1,142
     - 1.23
     - 0.81
     - 1.17
   * - over 800
     - 273
     - 1.16
     - 0.86
     - 1.37

92 of the 1,882 nets over 300 um carry more than 1.5 times their estimate, up to 5 times. Of the 40 worst, 13 join a column's north channel to its south channel, and the rest run north-south in or along the spine. No routing layer crosses an SRAM north to south, since Metal5, the only layer over the SRAMs, runs east to west, so such a net goes round the column, and the estimates do not know it. A uniform scale on the estimates would therefore over-repair most nets and still miss the tail, so the fix went into placement and the tree instead.

Placement
---------

- The eight bank clock gates move to the spine beside their channels before the first repair (``flow/clock_gates.tcl``), so that the trunk reaches them inside the spine.
- Nets over 500 um get repeaters right after placement (``flow/long_wires.tcl``)::

     [INFO RSZ-0037] Found 878 long wires.
     [INFO RSZ-0038] Inserted 1103 buffers in 878 nets.

- The core stops two sites short of the west and east die edges, so that no N-well or implant shape of a row-end cell lies outside the die.

A region for the readout in the east strip, as the plan places it, was tried as well. Global placement did not converge with it::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The readout region's overflow stayed at 1.481 from the first iteration, so the region was dropped and the long nets are left to the repeaters.

The first tree
--------------

With the gates in the spine, the tracker offsets came out at +0.166 to +0.214 ns (scheduled +0.15) on placement estimates, and ``scripts/clock_check.tcl`` passed everything but the skew::

   FAIL  skew       clk_core 0.985 ns with offsets, limit 0.8 (u_bank3/u_fine/u_sram/u_macro/A_CLK to u_lane2/c0_time[4]$_DFFE_PN0P_/CLK)

The late registers hung on one tree net, ``clknet_6_16_0_clk_core_regs``, whose driver sat in bank 0's channel and whose leaves sat in bank 1's channel and the west strip, across the fine SRAMs. Above it, eight levels of branch buffers, which the tree builder had pushed off the SRAM column, lined up along the spine's west edge (x = 964.8 um) at heights between 514 and 1,005 um. The leaves came 0.55 ns after the mean on estimates alone.

Three ways to keep the tree off the SRAMs were judged at the tree, each on the same placement:

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk_core`` max insertion (ns)
     - skew with offsets (ns)
     - outcome
   * - stock, gates in the spine
     - 2.550
     - 0.985
     - fails skew
   * - a buffer per channel before the tree
     - 5.047
     - 2.865
     - the tree builder skipped ``clk_core`` (CTS-0105), so the channel buffers drove their registers unbuffered
   * - a buffer in the spine for each tree net that crosses a column
     - 2.506
     - 0.941
     - three nets split; the zig-zag above them stays
   * - ``-no_obstruction_aware``
     - 3.876
     - not run
     - branch buffers over the SRAMs, moved by legalization
   * - trunk with a tap per region
     - 2.132
     - 0.646
     - every item of the clock check passes

The trunk (``flow/clock_trunk.tcl``) splits the free-running ``clk_core`` registers into seven regions: the four bank channels, the spine and the two strips. Each region gets a tap buffer, a trunk of a root buffer and three branch buffers down the centre of the spine feeds the taps and the eight gates, and the tree builder builds one tree per tap and per gate with ``-clk_nets``. The taps are marked as netlist cells, since the tree builder skips a net whose driver a repair inserted::

   [WARNING CTS-0105] Net "clock_tap_spine27721" already has clock buffer clock_tap_spine27722. Skipping...

Delay cells ahead of the earlier taps and gates then bring the 15 regional trees to one mean (1.886 to 1.960 ns before trimming). The check on the trunk, placement estimates::

   PASS  insertion  clk_core max 2.132 mean 1.914 min 1.486 ns over 6425 pins, limit 2.7
   PASS  skew       clk_core 0.646 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.098 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.313 mean, worst deviation 0.093 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.193 mean, worst deviation 0.111 ns, limit 0.150
   PASS  hold       627 hold buffers, 10239 um2 of 1174753 um2 standard cells (0.87%), limit 8%

Setup after the tree's repair is +0.791 ns at the slow corner (+0.525 ns with the first tree), and hold +0.119 ns.

Global routing of the first tree
--------------------------------

Global routing of the first tree ran before it was replaced. Its repair ended at +0.120 ns on global-routing estimates with 23 endpoints short of the 0.3 ns margin, where r06 left the readout at -1.12 ns::

   final |  0 |  14 |  0 |  0 |  1 | +0.0% |  0.120 | -225.5 |  0.0 |  3 | u_lane1/u_fifo/rd_empty$_DFF_PN1_/D

Global routing of the trunk
---------------------------

The first global routing of the trunk ended with overflow after 30 extra iterations::

   Metal4          630343        152929           24.26%             1 /  2 / 24
   Metal5          783204        194349           24.81%             3 /  0 / 35
   Total          2165506        710804           32.82%             6 /  3 / 83
   [ERROR GRT-0116] Global routing finished with congestion.

Two thirds of the overflow lay between x = 1,300 and 1,400 um and y = 600 and 800 um, at the south-west corner of the east column's fine SRAMs. 707 cells sit in the spine's edge there, 429 of them the readout's multiplexers (nand2, nand4, a221oi) that gather bank 2's and bank 3's data, and Metal5, the only layer that carries their nets east over the SRAMs, filled up at the SRAMs' edge. Metal4 and Metal5 are now derated by 0.05 in global routing (``flow/route_adjust.tcl``), against 0.15 during placement, and the same tree then routed with no overflow (27.8% of the resources). Repair at global routing then met the margins: setup +0.330 ns after 8 endpoints were repaired, hold +0.122 ns with 38 more hold buffers.

The clock check on global-routing estimates (``CLOCK_ESTIMATE=global_routing``) fails two items::

   FAIL  skew       clk_core 1.045 ns with offsets, limit 0.8 (u_bank0/u_coarse/u_sram/u_macro/A_CLK to u_frame_ctrl/frame_number[15]$_DFFE_PN0P_/CLK)
   FAIL  ports      clk_core 341 port registers within 0.418 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.413 mean, worst deviation 0.146 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.183 mean, worst deviation 0.091 ns, limit 0.150

The tracker trees now hold their offset, and every bank and strip region stays near the mean. The late registers are in the spine's own tree: its tap, placed at the die's mid-height, was legalized 216 um north, and one of its branches runs 490 um down the crowded spine to a leaf at y = 563 um, which global routing sees 0.32 ns slower than the placement estimate did. The spine holds 577 of the free-running registers over the full die height, so its tree is the deepest; splitting it into a north and a south region, with taps at each region's centroid, is the next step for the tree. It was not tried in this session, since the base was already routing.

A trial of the split spine, on the same placement (tree step with 6 threads, then global routing alone, without repair), gave the spine a north and a south region and put the spine's and the strips' taps at their registers' centroids (540 of the spine's registers lie north of the mid-height, 37 south). On global-routing estimates the skew and the port registers then pass, but the scheduled groups drift, since the tree's mean moved while their delay cells stayed sized for the placement estimates::

   PASS  skew       clk_core 0.627 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.246 ns, limit 0.3
   FAIL  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.220 mean, worst deviation 0.233 ns, limit 0.150
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.259 mean, worst deviation 0.183 ns, limit 0.150

The split is not in the committed flow, so that the committed scripts rebuild the layout that was signed off.

Detailed routing and the base's timing
--------------------------------------

Detailed routing ended with no violation and no antenna fault. Sign-off's timing checks on the base (``signoff run ... -D variant=base --only parasitics,slack,electrical,clocks``)::

   fail setup/func/slow_1p08V_125C: -2.9853 ns (at least 0), u_readout/s2_cand[17]$_DFF_PN0_/Q to u_readout/s3_data[12]$_DFF_PN0_/D; 279 of 16974 endpoints miss, by 93.91 ns in all
   fail hold/func/fast_1p32V_m40C: -0.075246 ns (at least 0), u_cfg_regs/mask_high_reg[42]$_SDFFE_PN0P_/Q to u_cfg_regs/mask_high[42]$_SDFFE_PN0P_/D; 98 of 16897 endpoints miss
   fail slew/func/slow_1p08V_125C: 115 pins over; worst u_readout/wire29007/A 5.612 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 41 pins over; worst u_readout/place22031/X 455.8 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_clock_tap_west_strip27722/X 16 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.80806 ns (at most 0.5), u_readout/s2_cand[10]$_DFF_PN0_/CLK at 2.715, mean 1.907

The output ports now meet hold at the base already. The worst setup path zig-zags through the east column: the candidate register in bank 2's channel, a buffer in the east strip, a fanout buffer in bank 3's channel, then a nand2_1 at (1508, 639) um that drives a nand2_1 at (1508, 998) um, straight north across the fine SRAMs::

   1  411.5168    3.8242    2.8800    7.0823 v u_readout/_6290_/Y (sg13g2_nand2_1)
   1  199.4528    2.0129    3.2427   10.3250 ^ u_readout/_6291_/Y (sg13g2_nand2_1)

Its placement span is 359 um, under the 500 um at which nets get repeaters, but the router takes it round the SRAMs, and it carries 411 fF. The readout's multiplexers spread over the east column's two channels and the spine, so several of its nets cross the column this way.

ECO round 1
-----------

``make eco`` on the base: sign-off's parasitics, then ``flow/eco.tcl``. With the constraints read after the parasitics, the ECO's view before repair equals sign-off's on the base::

   ECO before repair, slow corner: setup -2.985 ns, hold 0.066 ns
   ECO before repair, fast corner: setup 2.760 ns, hold -0.075 ns

Repair on sign-off's parasitics ended with one endpoint left at -0.936 ns on its own view, and hold at +0.080 ns with 6 more buffers. 1,944 nets were rerouted, and one antenna round followed.

Sign-off of the ECO layout
--------------------------

The whole run (``signoff run signoff/narwhal_hst.toml -j 8 --record``, 8 threads) on the ECO layout::

   fail setup/func/slow_1p08V_125C: -1.3071 ns (at least 0), u_readout/s2_cand[13]$_DFF_PN0_/Q to u_readout/s3_data[46]$_DFF_PN0_/D; 16 of 16974 endpoints miss, by 8.181 ns in all
   pass hold/func/fast_1p32V_m40C: 0.027508 ns (at least 0)
   pass output_hold/func/fast_1p32V_m40C: 0.20868 ns (at least 0)
   fail slew/func/slow_1p08V_125C: 37 pins over; worst u_readout/wire29007/A 5.563 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_readout/place22032/X 392.2 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_1_0_0_clock_tap_west_strip27722/X 16 (at most 8)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.83824 ns (at most 0.5), u_readout/s2_cand[10]$_DFF_PN0_/CLK at 2.758, mean 1.92
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 5452 s
   pass drop/VSS: 0.09425 % (at most 3)
   pass drop/VDD: 0.10883 % (at most 3)

``scripts/clock_check.tcl`` with sign-off's slow parasitics::

   FAIL  insertion  clk_core max 2.931 mean 2.014 min 1.487 ns over 6425 pins, limit 2.7 (u_frame_ctrl/frame_number[15]$_DFFE_PN0P_/CLK)
   FAIL  skew       clk_core 1.444 ns with offsets, limit 0.8
   FAIL  ports      clk_core 341 port registers within 0.761 ns, limit 0.3
   FAIL  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.445 mean, worst deviation 0.152 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.118 mean, worst deviation 0.093 ns, limit 0.150
   PASS  hold       1071 hold buffers, 17489 um2 of 1183241 um2 standard cells (1.48%), limit 8%

The run ends in ``SIGNOFF OPEN narwhal_hst (not signed off): 27 passed; open: slack, clocks, electrical``, every miss standing in the open list. The scan shift simulation passes on sign-off's final netlist (8 chains of 1,032 or 1,033 flops), and every layer of the GDS lies inside the die (``make check-gds-extent``).

.. list-table::
   :header-rows: 1

   * - sign-off, after ECO round 1
     - r06
     - r07
   * - setup WNS, slow (ns)
     - -1.683
     - -1.307
   * - setup TNS, slow (ns)
     - -15.09
     - -8.18
   * - failing setup endpoints
     - 45
     - 16
   * - output hold, fast (ns)
     - -0.008
     - +0.209
   * - slew / capacitance pins over, slow
     - 39 / 31
     - 37 / 9
   * - port skew, clk_core, slow (ns)
     - 0.925
     - 0.838
   * - tracker offset, mean / worst (ns)
     - +0.618 / 1.124
     - +0.118 / 0.093
   * - clk_core insertion, max (ns)
     - 3.208
     - 2.931
   * - clk_core skew with offsets (ns)
     - 1.692
     - 1.444
   * - GDS layers past the die edge
     - NWell, pSD
     - none

What is still open
------------------

- The readout's long nets. Repeaters at placement cut the setup miss at the base from 6.0 to 3.0 ns, but the nets that run north-south across a column are not long by placement and detour when routed. A trial ECO round put a buffer in the spine for each of the 240 signal nets that join a column's two channels, and split the two clock buffers with a fanout of 16. It stopped in global routing (GRT-0116), with the new buffers still stacked at the spine's edge before legalization, so it was not judged. Keeping the readout's cells out of the column channels at placement is the cleaner fix; a placement region for the readout did not converge (above).
- The spine's clock tree, which the split spine trial above addresses.
- The SRAM branch's offset, which the ECO sizes on placement estimates and which came out 0.095 ns early on average.
- ``make eco2`` was not run on r07.
