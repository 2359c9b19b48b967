r06: closure base run, frozen outline and restitched chains
===========================================================

The first run for closure, built from synthesis with 8 threads on a new machine, since the stages of r05 were lost with the old one. It carries every fix that acts before routing: the frozen outline (2328.48 x 1663.20 um) with the core one row inside the north and south die edges, chains that start and end on clk_core flops, and repair margins of 0.3 ns for setup and 0.12 ns for hold with 15% slew and capacitance margins. The routed database of this run (variant base) is the input of the ECO stage.

Two restarts
------------

The first floorplan stopped at once, because ``place_macro`` keeps macros inside the core::

   [ERROR MPL-0034] Cannot place u_bank0/u_coarse/u_sram/u_macro at (260.16, 1443.43) (945.65, 1663.2), outside of the core (0, 3.78) (2328.48, 1659.42).

The coarse SRAMs now sit on the core's edges, one row (3.78 um) inside the die. The supply rails on the edge rows then keep their via stacks inside the die, which was the point of the inset: no supply shape of the floorplan database lies outside the die.

The first tree then failed setup on one scan path::

   0* | ... |   -1.011 | ... | u_lane3/u_fifo/entry\[0\]\[3\]$_DFFE_PP_/SCD
   Startpoint: scan_lockup_1_1 (negative level-sensitive latch clocked by clk_cfg)

Chain 1 passed from its clk_cfg run straight into its clk_tdc run, and the two clocks have no fixed phase. Each chain now puts clk_core flops before, between and after its runs of other domains, so a chain crosses only between clk_core and one other clock. The tree step also stopped on a lockup latch that hung on a tracker clock and was missing from the skew schedule; lockup latches now stay out of the schedule, since they share the clock of the flop that launches into them.

Chains
------

::

   Scan domain clk_core: 6400 flops
   Scan domain clk_cfg: 442 flops
   Scan domain clk_tdc: 1418 flops
   Scan chain 1: 1033 flops, 30.3 mm, clk_cfg clk_core clk_tdc, 4 lockup latches, ...
   Scan chains: 8260 flops in 8 chains, 18 lockup latches

The floorplan check traces all eight chains on the placed database: lengths 1,032 and 1,033, every chain starting and ending on a clk_core flop.

Tree and global routing
-----------------------

After the tree (placement parasitics, both corners loaded)::

   Tree SRAM clock pins 16  offset -0.292 ns, scheduled -0.350
   Worst slack at the slow corner after the tree: setup 0.551 ns, hold 0.125 ns
   Worst slack at the fast corner after the tree: setup 2.154 ns, hold 0.120 ns

``scripts/clock_check.tcl`` on ``4_cts.odb`` passed every item: insertion 2.370 ns at most, skew 0.741 ns (clk_core, with offsets), port registers within 0.218 ns, means 1.989 / 2.003 / 1.962 ns, SRAM pins -0.292 ns mean with the worst pin 0.114 ns from the schedule, trackers +0.158 ns mean (worst 0.050 ns), 1,011 hold buffers at 1.42% of the cell area. The SRAM pins spread over 124 ps, because the tree step trims leaves in whole delay cells (the smallest adds about 0.1 ns). The ECO stage now sizes that branch with the routed parasitics.

Global routing had no overflow (31.7% of the resources, Metal2 at 51.1%). Repair at global routing met the setup margin on all but three endpoints, yet the stage's closing report, after the incremental reroute of the repaired nets, shows the readout's candidate registers driving a 0.43 pF net::

   u_readout/s2_cand[17]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   0.43 pF   2.71 ns slew
   slack (VIOLATED)   -1.12

The register stage of 6a527eb moved the long wire between the trackers and the east strip from the beat multiplexer to the candidate registers, where repair has to buffer it.

Detailed routing and sign-off's view of the base
------------------------------------------------

Detailed routing ended with no violation and no antenna fault, and the flow's final report on its own extraction shows the readout path at -4.69 ns. Sign-off's parasitics of this layout (``signoff run ... -D variant=base --only parasitics``, 193 s) equal the flow's extraction at the typical corner net for net, and the slow corner scales every capacitance by 1.12. The gap between the flow and sign-off therefore lies in the estimates that repair works with, not in the extraction. The net from ``s2_cand[17]`` reads 0.43 pF at global routing and 0.59 pF extracted.

A whole sign-off run of the base was stopped after its timing checks, to free the cores for the ECO; these are its lines::

   fail setup/func/slow_1p08V_125C: -6.0167 ns, u_readout/s2_cand[17]$_DFF_PN0_/Q to u_readout/s3_data[12]$_DFF_PN0_/D; 525 of 16974 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.19046 ns, u_cfg_regs/mask_en[14]$_SDFFE_PN0P_/Q to u_bank2/u_zone3/cand_count[17]$_DFFE_PN0P_/D; 196 of 16897 endpoints miss
   fail removal/func/fast_1p32V_m40C: -0.13993 ns, u_rst_core/stage2$_DFF_PN0_/Q to u_bank2/u_zone1/cand_bin[21]$_DFFE_PN0P_/RESET_B; 6 of 5908 endpoints miss
   fail output_hold/func/fast_1p32V_m40C: -0.016012 ns, u_readout/dsp_data[50]$_DFFE_PN0P_/Q to dsp_data[50]; 29 of 112 endpoints miss
   fail slew/func/slow_1p08V_125C: 174 pins over; worst u_readout/_6430_/C 6.44 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 109 pins over; worst u_bank2/u_coarse/c5_count[2]$_DFF_PN0_/Q 750.9 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.97131 ns (at most 0.5), u_bank2/u_zone1/cand_bin[21]$_DFFE_PN0P_/CLK at 2.966, mean 1.995
   PASS  crossings    6 of 6 items passed

Lock, design, size, bench, structure, placement, antenna, coverage, grid, equivalence, crossings, macros, parasitics, corners, exceptions and constrained passed before the stop.

The tracker clocks of banks 2 and 3
-----------------------------------

``scripts/clock_check.tcl`` with sign-off's slow parasitics fails insertion (3.271 ns), skew (1.763 ns) and the tracker offsets (+0.636 ns mean, 1.169 ns worst). The SRAM pins pass (-0.336 ns mean, worst 0.110 ns from the schedule). The trackers of each bank move together, so the cause lies ahead of the bank's clock gate:

.. list-table::
   :header-rows: 1

   * - tracker offset, ns (scheduled +0.15)
     - bank 0
     - bank 1
     - bank 2
     - bank 3
   * - after the tree, placement estimates
     - +0.177
     - +0.168
     - +0.150
     - +0.137
   * - global routing estimates
     - +0.246
     - +0.218
     - +0.702
     - +0.475
   * - routed, sign-off's slow extraction
     - +0.239
     - +0.203
     - +1.213
     - +0.891

The clock gates of banks 2 and 3 sit in the east column's bank channels and hang on the tree builder's delay buffers in the spine. Their nets (``delaynet_1_clk_core``, ``delaynet_2_clk_core``, ``clknet_1_1_0_clk_core``) route around the fine SRAMs in 1.5 to 2.1 mm, against about 0.6 mm of Steiner estimate, and the gate's clock input of bank 2 arrives at 1.898 ns with a 0.615 ns edge instead of 1.081 ns. The tree builder inserted those delay buffers to balance the gated subtrees on the estimates, and the hook then trimmed the trackers on the same estimates. Global routing estimates see part of the detour, so trimming at global route would not settle it either. The fix belongs in the tree: drive the east column's gates from a trunk that runs along the bank channels, or place the gates in the spine beside the trunk, and measure the tracker offsets on routed parasitics before the ECO. It was not tried in this session.

ECO round 1
-----------

``flow/eco.tcl`` (commit 51240ea) read sign-off's slow and fast parasitics of the base and first sized the SRAM clock branch. The routed errors of the eight SRAMs against the -0.35 ns schedule ran from -0.094 to +0.110 ns; after sizing, the estimate expected -0.095 to +0.067 ns. Repair then worked on sign-off's parasitics::

   ECO before repair, slow corner: setup -6.017 ns, hold 0.277 ns
   ECO before repair, fast corner: setup 2.466 ns, hold -0.190 ns
   repair_design: 79 resized, 19 buffers, 213 nets repaired
   repair_timing setup: 170 endpoints, 44 resized, 3 buffers; hold: 259 endpoints, 45 hold buffers
   ECO: 1013 nets changed or new

The touched nets were rerouted (no violation after the sixth iteration). One antenna fault remained on ``u_bank2/_619_/S``; ``flow/eco_antennas.tcl`` cleared it with two diodes in one round. The whole ECO round took 70 minutes on 8 threads.

Sign-off of ECO round 1
-----------------------

``signoff run signoff/narwhal_hst.toml -j 6 --record`` on the variant eco, both modes, all corners::

   fail setup/func/slow_1p08V_125C: -1.683 ns, u_bank2/u_fine/c4_word_valid$_DFF_PN0_/Q to u_readout/s3_data[8]$_DFF_PN0_/D; 45 of 16974 endpoints miss, by 15.09 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.007757 ns, u_readout/dsp_data[50]$_DFFE_PN0P_/Q to dsp_data[50]; 13 of 112 endpoints miss
   fail slew/func/slow_1p08V_125C: 39 pins over; worst u_readout/_4806_/C1 3.865 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 31 pins over; worst u_crossbar/u_queue0/_1867_/Y 353.6 fF (at most 300)
   fail capacitance/func/fast_1p32V_m40C: 1 pins over; worst u_bank3/u_fine/u_sram/u_macro/B_DOUT[7] 69.7 fF (at most 64)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.92528 ns (at most 0.5), u_bank2/u_zone1/cand_bin[21]$_DFFE_PN0P_/CLK at 2.899, mean 1.974
   pass total: 113.9 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  drc          3 of 3 items passed, 4988 s
   SIGNOFF FAIL narwhal_hst (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Slack and clocks failed only through rows of the open list that came from r03 and no longer matched a miss; the list was renewed for this layout while the run went on. DRC passed with 862 rules, and LVS, IR (0.169% and 0.104%), gate-level simulation, equivalence, the RTL check and the mutants passed. Every hold and removal check passes in both modes. The tracker registers that fail port skew are scan port registers: chain 0 ends and chain 1 starts on trackers of bank 3 (``u_bank3/u_zone2/cand_bin[17]``, ``cand_bin[23]``), since the clk_core pieces of a chain start and end wherever the placement order puts them.

.. list-table::
   :header-rows: 1

   * - sign-off, slow corner
     - base
     - ECO round 1
   * - setup WNS, ns
     - -6.017
     - -1.683
   * - setup failing endpoints
     - 525
     - 45
   * - hold WNS (fast), ns
     - -0.190
     - no miss
   * - removal WNS (fast), ns
     - -0.140
     - no miss
   * - slew pins over (slow)
     - 174
     - 39
   * - capacitance pins over (slow)
     - 109
     - 31

Own checks on the ECO database: ``scripts/clock_check.tcl`` with sign-off's slow parasitics fails insertion (3.208 ns), skew (1.692 ns) and the tracker offsets (+0.618 ns mean, 1.124 ns worst), and passes the SRAM offsets (-0.303 ns mean, worst 0.132 ns), the port registers (0.154 ns), the means (spread 0.028 ns) and the hold buffers (1,640, 2.28% of the cell area). The scan shift simulation of sign-off's final netlist passes all eight chains, and the four-state check passes.

ECO round 2 (not in the release)
--------------------------------

A second round on the variant eco, with sign-off's parasitics of that layout, first stopped in repair::

   repair_design -verbose -cap_margin 15 -slew_margin 15 -match_cell_footprint
   [ERROR EST-0104] inconsistent parasitics state

The SRAM clock sizing swaps masters in the database, which leaves their nets with pending estimates; reading the extracted parasitics afterwards does not clear them. With an estimate before the extracted parasitics are read again, the round went through repair (140 nets, 17 cells resized, 3 buffers, 2 hold buffers, 142 nets rerouted). Sign-off's timing checks on round 2 (``--only parasitics,slack,electrical,clocks``, after its own antenna step, fill and GDS)::

   fail setup/func/slow_1p08V_125C: -1.0273 ns, u_readout/s2_cand[3]$_DFF_PN0_/Q to u_readout/s3_data[35]$_DFF_PN0_/D; 3 of 16974 endpoints miss, by 1.224 ns in all
   fail output_hold/func/fast_1p32V_m40C: -0.008792 ns, u_readout/dsp_data[50]$_DFFE_PN0P_/Q to dsp_data[50]; 17 of 112 endpoints miss
   fail slew/func/slow_1p08V_125C: 33 pins over; worst u_readout/_4806_/C1 3.866 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 27 pins over; worst u_crossbar/u_queue0/_1867_/Y 353.6 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.92849 ns (at most 0.5)

.. list-table::
   :header-rows: 1

   * - sign-off, slow corner
     - ECO round 1
     - ECO round 2
   * - setup WNS, ns
     - -1.683
     - -1.027
   * - setup TNS, ns
     - -15.09
     - -1.224
   * - setup failing endpoints
     - 45
     - 3
   * - slew / capacitance pins over
     - 39 / 31
     - 33 / 27
   * - output hold misses (fast)
     - 13
     - 17

Round 2 gains on setup but leaves the same long nets over their slew and capacitance limits, since repair_design on sign-off's parasitics does not see them as violations after its margins. It was not taken through a whole sign-off run in this session, so release 1.0 keeps round 1, and ``flow/eco.tcl`` stays as round 1 ran it. A second round needs the estimate before the extracted parasitics are read again, as described above.

Release run
-----------

``signoff run signoff/narwhal_hst.toml --release -j 8`` on the same layout, with the renewed open list and the committed views::

   PASS  rebuilt      4 of 4 items passed
   PASS  drc          3 of 3 items passed, 1608 s
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL narwhal_hst (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: frozen, levels, faults

After the run
-------------

The stitcher now keeps trackers off chain ends, and the floorplan check fails a chain end on a tracker. On the release layout the extended check fails as it should, at the four ends that sign-off's port skew names::

   FAIL  chain_ends     4 chain ends off clk_core or on trackers {chain 0: u_bank3/u_zone2/cand_bin\[17\]$_DFFE_PN0P_ is a tracker} {chain 1: u_bank3/u_zone2/cand_bin\[23\]$_DFFE_PN0P_ is a tracker} ...

No routed run has the new chains yet.
