Integration notes
=================

Narwhal-HST is delivered as one hardened block, placed twice on the receiver chip, once for each half of the scan column. These notes give what the chip's top level needs to place, supply, clock and time it. The interface specification gives the behaviour at the ports.

Views
-----

``make views`` builds the hand-off views into ``build/views`` from the layout that sign-off judges (the variant ``eco``). The abstract and the three timing views are also committed under ``views/``, and sign-off compares them with the rebuilt ones.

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
   * - constraints
     - ``func.sdc`` (functional mode), ``shift.sdc`` (scan shift), ``crossings.sdc`` (read by both)
   * - skew schedule
     - ``skew_schedule.csv``, with the offset each pin achieved on the routed tree at the slow corner
   * - scan
     - ``scan_chains.csv`` (ports, clocks, lengths, lockup latches), ``scan_order.csv`` (every stage in shift order)

Each timing view is written in a session with only its own corner loaded, from constraints without a driving cell on the clock ports. The views give a late clock-to-output only, so hold at the chip's top level is judged against the clock-to-output of the slow view at best. The SPEF files scale capacitance in their header (``*C_UNIT``), as sign-off's extraction does. The constraints source the timing helpers of the sign-off installation (``at_mean_arrival``), which a top level without it must replace by fixed port latencies.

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

``clk_cfg`` must be ``clk_core`` divided by two at the top, with rising edges aligned at the block's pins, because the paths between the two domains are timed. ``clk_tdc`` is asynchronous to both. The three trees are balanced to one mean insertion delay at the slow corner, and the chip's tree must balance its own registers on each interface against the insertion that the timing views give.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - 1.334 to 2.943
     - 0.875 to 2.087
     - 0.614 to 1.557
   * - ``clk_cfg``
     - 1.782 to 1.825
     - 1.132 to 1.167
     - 0.771 to 0.801
   * - ``clk_tdc``
     - 1.672 to 1.835
     - 1.066 to 1.170
     - 0.734 to 0.806

These are the views' minimum and maximum clock-tree paths, without derates and with an undriven clock pin. The mean arrival at the slow corner, with the 5% derate and the assumed buf_8 clock driver, is 1.934 ns (``clk_core``), 1.942 ns (``clk_cfg``) and 1.962 ns (``clk_tdc``).

The skew schedule runs the 16 SRAM clock pins 0.35 ns earlier and the 1,440 zone tracker registers 0.15 ns later than the mean of ``clk_core``. On the release layout the SRAM pins achieve -0.303 ns (worst pin 0.132 ns off), but the trackers achieve +0.618 ns on average, and the trackers of banks 2 and 3 reach 3.2 ns of insertion. The upper ``clk_core`` figures above come from those registers. No data port register is among them, but two scan chains start or end on tracker registers.

Resets
------

Each reset port is asserted asynchronously, with no timing requirement beyond the 5 ns bound in the constraints, and released through a two-stage synchronizer in its domain. A domain leaves reset two of its own clock edges after the release. The resets can be released in any order, since no port accepts a transfer while the logic behind it is still in reset. ``rst_core_n`` also holds the lanes' write sides in reset, through one synchronizer into ``clk_tdc``.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, 1,032 or 1,033 flops each, ordered by placement. Every chain starts and ends on a ``clk_core`` flop, and it passes into ``clk_cfg`` or ``clk_tdc`` and back through a lockup latch at each change, two latches per chain and four in chain 1. No chain ends on a synchronizer's first stage. In the shift mode all three clock ports carry one test clock at 25 MHz, ``scan_en`` and ``scan_mode`` are 1, clock gates are open through their test input, and reset synchronizers pass the reset ports directly.

Supply
------

The block's supply pins are its TopMetal1 straps, 2.2 um wide and running north to south over the whole block: 31 VDD straps with left edges at x = 50.3 + 75.6 k um and 31 VSS straps at x = 12.5 + 75.6 k um. The block has no ring. The SRAM array supply is tied to VDD inside the block.

Static IR drop was analysed at 113.9 mW (typical corner, sustained workload), with the grid fed where the chip's TopMetal2 straps cross the block's straps, taken as horizontal TopMetal2 straps every 150 um. The block's own drop is 0.169% on VSS (2.02 mV) and 0.104% on VDD (1.25 mV), which leaves 2.83% and 2.90% of the 3% per rail to the chip's grid down to its TopMetal2 straps.

Constraints
-----------

Use ``func.sdc`` in the functional mode and ``shift.sdc`` in the scan shift mode. Both read ``crossings.sdc``, which bounds the converter crossings. The port budgets in the table above count from the mean clock arrival at the block's registers in the functional mode. In the shift mode the tester drives ``scan_in`` and samples ``scan_out`` 10 ns from the mean clock arrival, a quarter of the test period.

Open items
----------

Release 1.0 is not signed off. The items below are open on the release layout, and the block's ``signoff/pending`` list gives each with its figure.

- Setup at the slow corner misses by 1.683 ns on 45 endpoints into the readout's beat register.
- 13 stream outputs (``dsp_data``) miss hold by up to 8 ps at the fast corner against a zero minimum output delay, which the DSP's own hold margin must cover until this closes.
- 39 pins exceed the slew limit and 31 the capacitance limit at the slow corner, on long readout and crossbar nets.
- The tracker clocks of banks 2 and 3 run 0.9 to 1.2 ns late, which breaks the 2.7 ns insertion limit, the per-domain skew limit and the tracker offset, and puts two scan chain ends 0.93 ns from the mean clock arrival.
- NWell reaches 0.24 um and pSD 0.07 um past the west and east die edges in the GDS, from the standard-cell rows that run to the edge. An abutting neighbour must keep its own wells clear of that margin.
