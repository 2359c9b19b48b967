r13: sizing the area and power levers of release 1.2
====================================================

Release 1.2 must place at most 66,000 cells in at most 1,090,000 um2 and draw at most 100 mW at the typical corner on the sustained workload, on release 1.1's outline, pins and port budgets. The release 1.1 candidate (r11, variant ``eco_c``) has 79,062 cells, 1,210,283 um2 and 112.34 mW, so the gaps are 13,062 cells, 120,283 um2 and 12.34 mW. This record sizes each lever before it is built. Nothing in it changed the RTL or the flow.

Method
------

Measured figures come from r11's final netlist and layout, from sign-off's typical parasitics and workload activity of the whole run on r11, and from synthesis of single modules with the block's own settings (slang, the ABC area script, hierarchy kept). Estimated figures combine such measurements with the assumption stated beside them. A synthesis delta is taken as a placed delta unless said otherwise.

- The zone tracker was synthesized alone (1,497 cells, against 1,491 in the block's synthesis) and again cut at its accept, next-list and next-slot signals, and each mapped cell was assigned to the outputs its cone reaches.
- Each module with enabled registers was synthesized as it is and with those registers on a gated clock, and the gated flops' power was recomputed with only the enabled clock edges from the workload's activity.
- The 954 buf_16 leaf buffers of r11's tree were swapped in a timing session on sign-off's parasitics, without new placement or routing, and power, slew, skew offsets and slack were read again.
- Ties were grouped greedily from their placed positions, up to eight loads of one polarity within a radius.

Results
-------

.. list-table::
   :header-rows: 1

   * - lever
     - placed cells
     - cell area (um2)
     - power (mW)
     - basis
   * - 1A one insert unit per bank instead of one per zone
     - -3,360
     - -24,500
     - about -0.4
     - estimated from the measured parts of a zone and a synthesized 4:1 select (693 cells a bank)
   * - 1B retarget logic shared as well, on top of 1A
     - -5,620
     - -58,100
     - about -0.5
     - as 1A; entries behind the token would wait three more cycles a shot
   * - 2 clock gates on six register groups (169 gates)
     - -7,260
     - -53,800
     - -21.1
     - measured synthesis and flop power, estimated leaf share
   * - 3 leaf buffers buf_16 to buf_8
     - 0
     - -20,800
     - -8.2
     - measured swap on sign-off's parasitics
   * - 3 leaf buffers buf_16 to buf_4
     - 0
     - -29,400
     - -12.6
     - measured swap; 6 ps of clock-pin slew margin left at the slow corner
   * - 4 ties shared within 50 um, up to eight loads
     - -3,770
     - -27,400
     - 0
     - measured placement, greedy grouping (4,423 ties to 654)
   * - 5 lane FIFOs at 8 entries
     - -4,240
     - -72,600
     - -3.7
     - measured synthesis; the specification derives 16 entries, so this is not a lever until a new derivation allows it

A zone holds 90 flops (4,409 um2), 279 cells of register next state and write enables, 563 of insert position and next list, 36 of mask check and 625 of target and slot assignment. Its list registers have +1.58 ns of setup slack at the slow corner, which is the room for the select. The six gated groups are the lane FIFO entries (1,216 flops, 64 gates), the bank queue entries (512, 32), the zone lists and slots (1,440, 32), the ``clk_cfg`` configuration fields (312, 40) and the core's shadow copies (328, one gate). The queue entries save power only while the queues stay bypassed, as they are on the sustained workload.

The clock tree holds 1,695 cells and 34.57 mW, equal to sign-off's clock power. Of its 962 leaves, 933 drive eight clock pins, so a larger cluster size gains about 11 leaves while the Liberty fanout limit of 8 binds. With buf_8 leaves the worst clock-pin slew is 0.081 ns at the slow corner, setup +0.438 ns and hold +0.068 ns, and the offsets stay at -0.330 ns (SRAM pins) and +0.155 ns (tracker registers).

.. list-table::
   :header-rows: 1

   * - overlap
     - effect
   * - 2 and 3
     - gated leaves toggle at 8% of today's rate, so buf_8 leaves save 3.7 mW less once the gates are in
   * - 2 and 5
     - at 8 entries the FIFO part of lever 2 halves
   * - 4 and 5
     - once ties are shared, the FIFO entry ties that depth 8 would remove are only 76 shared ties

Decision
--------

Levers 1A, 2, 3 with buf_8 leaves and 4 together come to about 64,700 cells, 1,083,800 um2 and 86 mW after the overlaps, which meets the three targets without a change of depth. They are built first. The area margin is 6,200 um2, so lever 1B is held in reserve, together with buf_4 leaves where a cluster is short. The other large items were read but are not levers: 9,479 repair buffers (7,123 of them on nets above the fanout limit of 8, 1,034 on the core reset alone), which levers 1 and 2 should shrink, 537 hold cells and 204 dummy clock loads.

Not run or not checked
----------------------

- No lever was run through placement, the tree, routing or sign-off, so their timing and the clock targets are unchecked.
- The power of levers 1A and 1B is a proportional estimate, and the select logic that they add is not in it.
- The leaf share of lever 2's power (8.8 mW of the 21.1) is an estimate scaled by the enable rates.
- The 846 other enabled flops (readout skid, ``dsp_data``, C0 and C2 registers and others) were not sized.
