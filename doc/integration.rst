Integration notes
=================

Narwhal-HST is delivered as one hardened block, placed twice on the receiver chip, once for each half of the scan column. These notes give what the chip's top level needs to place, supply, clock and time it. The interface specification gives the behaviour at the ports.

Views
-----

``make views`` builds the hand-off views into ``build/views`` from the layout of release 1.3's ECO (the variant ``sat``), which sign-off's configuration ``signoff/narwhal_hst_sat.toml`` judges. The abstract and the three timing views are also committed under ``views/``, and sign-off compares them with the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout, routed and filled, SRAM layouts merged
     - ``narwhal_hst.gds``
   * - abstract
     - ``narwhal_hst.lef``
   * - timing, one view per corner
     - ``narwhal_hst_slow.lib``, ``narwhal_hst_typ.lib``, ``narwhal_hst_fast.lib``
   * - netlist, scan inserted
     - ``narwhal_hst.v`` (logic cells), ``narwhal_hst_physical.v`` (with fill, tap and antenna cells and supply pins)
   * - parasitics, one file per corner
     - ``narwhal_hst_slow.spef``, ``narwhal_hst_typ.spef``, ``narwhal_hst_fast.spef``
   * - constraints, one file per mode and corner
     - ``func_slow.sdc``, ``func_typ.sdc``, ``func_fast.sdc`` (functional mode), ``shift_slow.sdc``, ``shift_typ.sdc``, ``shift_fast.sdc`` (scan shift), ``crossings.sdc`` (read by all six)
   * - skew schedule
     - ``skew_schedule.csv``, with the offset each pin achieved on the routed tree at the slow corner
   * - scan
     - ``scan_chains.csv`` (ports, clocks, lengths, lockup latches), ``scan_order.csv`` (every stage in shift order)

Each timing view is written in a session with only its own corner loaded, from constraints without a driving cell on the clock ports. The views give a late clock-to-output only, so hold at the chip's top level is judged against the clock-to-output of the slow view at best. The SPEF files scale capacitance in their header (``*C_UNIT``), as sign-off's extraction does.

Pins
----

Positions are pin centres in um from the south-west corner of the 2328.48 x 1663.20 um outline.

.. list-table::
   :header-rows: 1

   * - edge
     - layer, pin size, pitch
     - pins and positions
     - neighbour
   * - west
     - Metal3, 0.80 x 0.20 um, 4.2 um
     - ``tdc_lane0`` y 913.50 to 984.90 (lane 0 at the north), ``tdc_lane1`` 837.90 to 909.30, ``tdc_shot`` 833.70, ``clk_tdc`` 829.50, ``tdc_lane2`` 753.90 to 825.30, ``tdc_lane3`` 678.30 to 749.70
     - converter pool, abutting
   * - east
     - Metal3, 0.80 x 0.20 um, 4.2 um
     - ``dsp_valid`` y 970.20, ``dsp_ready`` 966.00, ``dsp_last`` 961.80, ``dsp_data`` 693.00 to 957.60
     - peak-extraction DSP, abutting
   * - north
     - Metal2, 0.20 x 0.80 um, 2.88 um
     - write channel x 996.96 to 1155.36, ``rst_cfg_n`` 1158.24, ``clk_cfg`` 1161.12, ``clk_core`` 1164.00, ``rst_core_n`` 1166.88, ``rst_tdc_n`` 1169.76, ``seq_frame_start`` 1172.64, ``seq_frame_end`` 1175.52, read channel 1178.40 to 1319.52, ``cfg_irq`` 1322.40
     - scan sequencer, clock and reset generation, and the register bus from across the die
   * - south
     - Metal2, 0.20 x 0.80 um, 1.92 um
     - ``scan_en``, ``scan_mode``, ``scan_in`` x 1151.52 to 1164.96, ``scan_out`` 1166.88 to 1180.32
     - test controller

The abstract obstructs Metal1 to Metal5 over the whole block, so the chip routes over it on TopMetal2 only. Signals inside the block use Metal1 to Metal5, and only Metal5 crosses the SRAMs.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, in the functional mode. The neighbours were assumed as follows when the block was closed.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - driver and load assumed
   * - ``tdc_*``
     - ``clk_tdc``
     - 4.5 ns
     - 
     - sg13g2_buf_4
   * - ``seq_*``
     - ``clk_core``
     - 4.2 ns
     - 
     - sg13g2_buf_8
   * - ``dsp_*``
     - ``clk_core``
     - 3.3 ns
     - 3.3 ns
     - sg13g2_buf_4, 10 fF
   * - ``cfg_*``
     - ``clk_cfg``
     - 9.2 ns
     - 9.2 ns
     - sg13g2_buf_8, 60 fF

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two at the top, with rising edges aligned at the block's pins within the bounds below, because the paths between the two domains are timed. The timing views carry only the clock-tree arcs of ``clk_cfg``, so a top level timed with them cannot see a skew between the two pins, and the bounds must be held by the chip's tree. A later ``clk_cfg`` takes hold slack from the core-to-cfg paths and setup slack from the cfg-to-core paths, and an earlier one the reverse. The bounds are the smaller slack in each case, from the worst register paths of each direction on release 1.5's layout (run r32, sign-off's extraction, ``scripts/crossing_margins.tcl``). At both corners hold sets them, and setup leaves at least 3.8 ns.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_cfg`` early by at most
     - ``clk_cfg`` late by at most
     - worst paths
   * - slow
     - 0.332 ns
     - 0.623 ns
     - hold 0.332 ns from ``mask_high_reg[11]`` into its shadow copy, hold 0.623 ns from ``event_hold[3]`` into ``irq_status[3]``
   * - fast
     - 0.060 ns
     - 0.229 ns
     - hold 0.060 ns from ``mask_low_reg[21]`` into its shadow copy, hold 0.229 ns from ``event_hold[3]`` into ``irq_status[3]``

A skew at the bound leaves the worst crossing path with no margin. ``clk_tdc`` is asynchronous to both. The three trees are balanced to one mean insertion delay at the slow corner, and the chip's tree must balance its own registers on each interface against the insertion that the timing views give.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - 1.296 to 1.848
     - 0.846 to 1.199
     - 0.583 to 0.837
   * - ``clk_cfg``
     - 1.567 to 1.697
     - 0.980 to 1.072
     - 0.647 to 0.712
   * - ``clk_tdc``
     - 1.523 to 1.713
     - 0.962 to 1.084
     - 0.649 to 0.723

These are the views' minimum and maximum clock-tree paths (rising edge) of release 1.5 (run r32), without derates and with an undriven clock pin. Releases 1.3's and 1.4's lie within 2 ps of them and release 1.2's up to 20 ps lower. Sign-off's mean arrival at the port registers at the slow corner is 1.803 ns (``clk_core``), 1.627 ns (``clk_cfg``) and 1.682 ns (``clk_tdc``) on r32.

The skew schedule runs the 16 SRAM clock pins 0.35 ns earlier and the 1,440 zone tracker registers 0.15 ns later than the mean of ``clk_core``. On release 1.5 (run r32) the trackers achieve +0.154 ns (worst register 0.074 ns off) and the SRAM pins -0.354 ns (worst pin 0.010 ns off), as on releases 1.3 and 1.4, against +0.155 and -0.350 ns on release 1.2 (run r19). At the slow corner the earliest ``clk_core`` pin is an SRAM clock pin and the latest a tracker register.

Resets
------

Each reset port is asserted asynchronously, with no timing requirement beyond the 5 ns bound in the constraints, and released through a two-stage synchronizer in its domain. A domain leaves reset two of its own clock edges after the release. The resets can be released in any order, since no port accepts a transfer while the logic behind it is still in reset. ``rst_core_n`` also holds the lanes' write sides in reset, through one synchronizer into ``clk_tdc``.

Registers
---------

The register map is given in the interface specification. ``ID[7:0]`` is 0x01 in release 1.2 and 0x02 in releases 1.3 to 1.5. Release 1.3 adds one register and one interrupt, and changes nothing else that software sees. Release 1.4 keeps the register map and ``ID`` of release 1.3 and changes only what becomes of a read-back pending at a cfg reset (interface specification, section Resets), so software cannot tell it from release 1.3 by a register. Release 1.5 changes only the layout.

.. list-table::
   :header-rows: 1

   * - address
     - release 1.3
   * - 0x000 ``ID``
     - 0x4E480302 (release 1.2: 0x4E480301)
   * - 0x00C ``IRQ_STATUS``, 0x010 ``IRQ_ENABLE``
     - bit 5 ``SATURATED``: set with ``FRAME_DONE`` when the frame just streamed lost a coarse count in any zone
   * - 0x0AC ``SATURATED``
     - read only, [15:0] bit z set if zone z lost a coarse count in the last frame streamed to its end

A zone whose bit is set has at least one coarse bin that stayed at 65535 while further timestamps arrived, so its peak in the stream is clipped. Exposure control can dim that zone in the next frame.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, ordered by placement: 1,037 flops in chain 0 and 1,041 in each of the others in release 1.3, whose ECO stitched its 38 new flops into release 1.2's chains of 1,035 and 1,036 flops. ``scan_chains.csv`` and ``scan_order.csv`` give the chains of the layout that the views come from. Every chain starts and ends on a ``clk_core`` flop, and it passes into ``clk_cfg`` or ``clk_tdc`` and back through a lockup latch at each change, two latches per chain and four in chain 1. No chain ends on a synchronizer's first stage. In the shift mode all three clock ports carry one test clock at 25 MHz, ``scan_en`` and ``scan_mode`` are 1, clock gates are open through their test input, and reset synchronizers pass the reset ports directly.

Supply
------

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running north to south over the whole block: 31 VDD straps with left edges at x = 51.26 + 75.6 k um and 31 VSS straps at x = 13.46 + 75.6 k um. The block has no ring. The SRAM array supply is tied to VDD inside the block.

Release 1.5 (run r32) draws 86.79 mW at the typical corner on the sustained workload: 31.20 mW in the SRAMs, 27.12 mW in the flops and latches, 19.96 mW in the clock tree and its gates and 8.52 mW in the other logic, of which 0.02 mW is leakage. Release 1.4 draws 86.80 mW, release 1.3 86.79 mW and release 1.2 86.57 mW. Static IR drop was analysed at that power, with the grid fed where the chip's TopMetal2 straps cross the block's straps, taken as horizontal TopMetal2 straps every 150 um. The block's own drop on r32 is 0.101% on VSS (1.22 mV) and 0.157% on VDD (1.88 mV), which leaves 2.90% and 2.84% of the 3% per rail to the chip's grid down to its TopMetal2 straps.

Constraints
-----------

The hand-off constraints come in one file per mode and corner, because each port budget counts from one register clock pin of the block, the one nearest the clock's mean arrival at that corner, and that pin differs between corners. Each file names its pins literally, with a comment line that gives the layout they were found on, and reads nothing but ``crossings.sdc`` beside it. Use ``func_CORNER.sdc`` in the functional mode and ``shift_CORNER.sdc`` in the scan shift mode, each with the parasitics of the same corner. The port budgets in the table above count from those pins in the functional mode. In the shift mode the tester drives ``scan_in`` and samples ``scan_out`` 10 ns from the mean clock arrival, a quarter of the test period. The files keep two branches on ``NARWHAL_SCAN_FREE``, a variable of the block's own flow, which must stay unset at the top level.

``make views-sdc-check`` reads ``func_slow.sdc`` and ``shift_slow.sdc`` in plain sta with the views' netlist and slow SPEF. It fails if an endpoint, input or output is left unconstrained (the reset ports pass only because a ``set_max_delay`` bounds them), if a file outside the views folder is read, or if any port budget differs from the one that the project's own constraints give on the same layout.

The exceptions are few, and each has its reason in the SDC. Sign-off counts the endpoints under each exception in each mode:

.. list-table::
   :header-rows: 1

   * - exception
     - reason
     - ``func``
     - ``shift``
   * - ``set_max_delay`` from the reset ports (5 ns in ``func``, 20 ns in ``shift``) and ``set_false_path -hold`` from them
     - asserted asynchronously, released through a synchronizer (in test mode the ports reach every flop directly)
     - 9 + 9
     - 7,144 + 7,144
   * - ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold`` from ``clk_tdc``
     - the first stages of the write-pointer, drop-count and flush synchronizers, and the lanes' C0 registers, which read a FIFO entry only after its write pointer has passed a synchronizer
     - 172 + 172
     - 168 + 168
   * - the same from ``clk_core``
     - the first stages of the read-pointer synchronizers
     - 20 + 20
     - 20 + 20
   * - the same on the scan inputs behind lockup latches, both directions
     - with the scan enable low these inputs are never captured, but the timer still times them between unrelated clocks
     - 14 + 14
     - none
   * - total
     -
     - 430
     - 14,664

The 15,094 excepted endpoints of 46,065 timed ones on release 1.2 (15,178 of 46,231 on releases 1.3 to 1.5, runs r26, r29 and r32) are the sum of the two modes. The counts in the table are release 1.2's. In the shift mode the four flush synchronizers drop out of the crossing set, since ``scan_mode`` cuts their path, and every shift path between the test clocks keeps its hold check, the lockup latches included.

Status
------

Release 1.5 is the signed-off release (commit cef790e45e79fe4c3a5344470ec74f0c280e5163, run r32). Release 1.4 (commit 1e7d996c884f897955f03e6edbd348c7b42580c9, run r29), release 1.3 (commit 9143a3344ed07f932e4b5d474b43435f41750d91, run r26) and release 1.2 (commit a7e53c09e23d5e6addcf2f2f06dd7c2227e50741, run r19) came before it, and their views and these notes' figures for them are built from their commits.

Release 1.5 has release 1.4's function and changes only the layout. Release 1.3's ECO stage puts an antenna diode beside bank 2's coarse SRAM input ``B_ADDR[0]`` and bank 1's coarse SRAM input ``B_ADDR[1]``, whose nets are over the kit's antenna limit in the GDS of releases 1.3 and 1.4 once the SRAMs' own metal and gates are counted, and release 1.4's ECO stage gives four cells the next drive strength in place. The outline, pins, pin order, scan chains and every start cell's place are unchanged (sign-off's frozen check against release 1.3's stage, as for release 1.4). The views under ``views/`` and the figures in these notes come from r32. Its smallest margins are setup at the slow corner, 0.152 ns on bank 2's count loop, and hold at the fast corner, 0.060 ns from the ``clk_cfg`` mask register ``mask_low_reg[21]`` into its ``clk_core`` shadow copy. A top level that moves from release 1.4 to release 1.5 takes the new GDS and timing views and keeps its floorplan, pin plan and scan chains: the LEF is release 1.4's, and the timing views differ from release 1.4's by at most 1.4 ps.

Release 1.4 changes only what becomes of a read-back pending at a cfg reset: release 1.3's layout with three gates and a buffer added, and every start cell, pin and the clock tree unchanged (sign-off's frozen check).

Release 1.3, the saturation report, is the layout of its candidate, run r25, which the release run r26 rebuilt bit for bit from a clean checkout. It is release 1.2's layout with the ECO grafted on: the outline, pins, pin order, every start cell's place and the clock tree are unchanged (sign-off's frozen check), 38 flops join existing clock leaves, the chains grow by the new flops, and 972 start cells with wide slack have a smaller drive in place. It passes every sign-off check of its configuration in both modes at every corner, and meets the goals that release 1.3 keeps from release 1.2. Its smallest margins are setup at the slow corner, 0.005 ns on the clear of the zone flags, and hold at the fast corner, 0.060 ns from the ``clk_cfg`` mask register ``mask_low_reg[21]`` into its ``clk_core`` shadow copy. A top level that moves from release 1.2 to release 1.3 keeps its floorplan and pin plan, and must take the new timing views, whose insertion delays moved by at most 20 ps, and the new scan chain lengths.
