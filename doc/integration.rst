Integration notes
=================

Narwhal-HST is delivered as one hardened block, placed twice on the receiver chip, once for each half of the scan column. These notes give what the chip's top level needs to place, supply, clock and time it. The interface specification gives the behaviour at the ports.

Views
-----

``make views`` builds the hand-off views into ``build/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``6_final.gds``
   * - abstract
     - ``narwhal_hst.lef``
   * - timing, one view per corner
     - ``narwhal_hst_slow.lib``, ``narwhal_hst_typ.lib``, ``narwhal_hst_fast.lib``
   * - netlist, scan inserted
     - ``6_final.v``
   * - parasitics
     - ``6_final.spef``
   * - constraints
     - ``func.sdc`` (functional mode), ``shift.sdc`` (scan shift)
   * - skew schedule
     - ``skew_schedule.csv``

Each timing view is written in a session with only its own corner loaded.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - neighbour
   * - west
     - ``tdc_lane0`` .. ``tdc_lane3`` (lane 0 at the north), ``tdc_shot``, ``clk_tdc``
     - converter pool, abutting
   * - east
     - ``dsp_data``, ``dsp_valid``, ``dsp_last``, ``dsp_ready``
     - peak-extraction DSP, abutting
   * - north
     - ``seq_frame_start``, ``seq_frame_end``, ``cfg_*``, ``cfg_irq``, ``clk_core`` (centre of the spine), ``clk_cfg``, the three resets
     - scan sequencer and the register bus from across the die
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - test controller

Signal pins are on Metal2 (north and south) and Metal3 (west and east). Signals inside the block use Metal1 to Metal5, and only Metal5 crosses the SRAMs, so the chip should route over the block on TopMetal2 only.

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

``clk_cfg`` must be ``clk_core`` divided by two with rising edges aligned at the block's pins, because the paths between the two domains are timed. ``clk_tdc`` is asynchronous to both. The resets are asserted asynchronously and need no timing beyond the 5 ns bound that the constraints set.

Clocks
------

The three trees are balanced to one mean insertion delay at the slow corner, which both neighbours must match at their own port registers. No sink of the block is later than 2.7 ns. The 16 SRAM clock pins run earlier and the zone tracker registers later than the mean, as the skew schedule lists. Neither group touches a port register.

Supply
------

The block's supply pins are its TopMetal1 straps (VDD and VSS, 2.2 um wide, one pair every 75.6 um, running north to south over the whole block). The block has no ring. Static IR drop was analysed with the grid fed where the chip's TopMetal2 straps cross these TopMetal1 straps, taken as horizontal TopMetal2 straps every 150 um. The block's drop is measured from those crossings. The chip's own drop down to its TopMetal2 straps comes on top and must be budgeted at the top level, since the two add.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``, balanced to within one flop and ordered by placement. Each chain that passes from one clock domain to the next does so through a lockup latch. In the shift mode all three clock ports carry one 25 MHz test clock, and ``scan_en`` and ``scan_mode`` are 1.
