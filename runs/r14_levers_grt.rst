r14: the first release 1.2 levers, judged at global routing
=============================================================

Run r14 builds four of the levers that run r13 sized: one candidate insert unit per bank, clock gates on the enabled register groups (lane FIFO entries, bank queue entries, zone lists and slots, ``clk_cfg`` fields, the core's shadow copies), leaf buffers sized to their load, and tie cells shared between nearby constant pins. It was built from commit 0338e7d, from synthesis to global routing at 6 threads, and judged there. It reaches the cell target at global routing with 86 cells to spare, which the rest of the flow is likely to use up, misses the area target by about 2%, and moves the tracker offset late.

Changes
-------

The RTL changes passed the locked bench (all eleven runs), coverage (99.8% of lines, 98.8% of branches) and the mutation check (28 of 30 and 18 of 20 caught), and the four-state check. Equivalence was checked on the synthesized netlist only, since sign-off's ``equiv`` needs a routed layout. The shared insert unit went through a design review before its RTL (``doc/design_review.rst``, last section).

Three flow changes followed the new gates. ``flow/clock_gates.tcl`` moves only the bank pipeline and tracker gates to the spine, so the zone gates stay beside their registers. ``flow/cts.tcl`` balances every ``clk_core`` gate outside the trackers as a region of its own, which takes in the 32 queue gates and the shadow gate. ``flow/clock_trunk.tcl`` passes the tree nets to the tree builder as one plain string, because a Tcl list braces the escaped names of generated blocks (``u_cfg_regs/g_mask\[0\].high_clk``) and the builder then stopped::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The skew schedule was generated again from the placed database, since the gated list registers lost their enable in their names (``cand_count[38]$_DFF_PN0_``).

Leaves of buf_4 where the slew allowed were tried on this netlist as well. At the tree they passed the clock check (tracker offset +0.169 to +0.204 ns by bank), but an earlier trial on release 1.1's netlist had widened each tracker tree's spread to 0.10 ns with them, so every leaf is now a buf_8 where its slew at the slow corner stays within 0.15 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10 base
     - r14
   * - synthesized cells
     - 66,504
     - 55,207
   * - synthesized standard-cell area
     - 919,525 um2
     - 832,717 um2
   * - tie cells after placement
     - 4,423
     - 734
   * - clock leaves
     - buf_16
     - 1,156 buf_8, 3 buf_16
   * - cells at the tree
     - 78,936
     - 65,707
   * - cells at global routing, with antenna cells
     - 79,037
     - 65,914
   * - cell area at global routing
     - 1,209,846 um2
     - 1,112,710 um2
   * - setup WNS at global routing (slow)
     - +0.40 ns
     - +0.48 ns
   * - hold WNS at global routing (fast)
     - +0.116 ns
     - +0.12 ns
   * - routing resources used, overflow
     - 25.50%, 0
     - 23.98%, 0
   * - global route wire length
     - 5,873,392 um
     - 5,439,794 um

Release 1.1 added 126 cells and 1,308 um2 from global routing of its base to the signed-off layout. On that basis r14 would end near 66,040 cells and 1,114,000 um2, against targets of 66,000 and 1,090,000. Power was not measured, since only sign-off's typical-corner run on the sustained workload counts; run r13's estimate for these levers is about 86 mW.

The clock check passed on the tree with placement estimates::

   PASS  skew       clk_core 0.571 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.130 ns, limit 0.3
   PASS  offsets    clk_core -0.35 (SRAM read path gains the offset) 16 pins achieved -0.310 mean, worst deviation 0.047 ns, limit 0.150
   PASS  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.196 mean, worst deviation 0.105 ns, limit 0.150
   PASS  hold       936 hold buffers, 15285 um2 of 1110052 um2 standard cells (1.38%), limit 8%

On the global route's wires it failed once::

   PASS  skew       clk_core 0.738 ns with offsets, limit 0.8
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.244 mean, worst deviation 0.218 ns, limit 0.150 (u_bank1/u_zone0/slot_base[5]$_DFF_PN1_/CLK)
   PASS  hold       1067 hold buffers, 17424 um2 of 1112710 um2 standard cells (1.57%), limit 8%

Release 1.1's base read 0.175 ns on the same estimate and passed on the routed tree, so this estimate is stricter than the routed one, but the offset is clearly later than before. The cause is in the tracker step of ``flow/cts.tcl``. The zone gates add a gate delay below the tracker gate, so the tracker trees came out +0.196 ns late before any delay cell, and the step only ever adds delay. The regions were raised towards a target that left room for them, but their mean ended 0.06 ns under that target after legalization, and the track nets from the spine to the zone gates in the channels grew longer on the global route's wires.

.. image:: r14_grt.png
   :alt: layout of r14 at global routing, cells coloured by unit

Trial r15: zone gates in the spine
----------------------------------

To shorten the tracker gate's net, commit bd185cd moved the eight zone gates of each bank into the spine beside the tracker gate, and the run was repeated from placement to global routing. The offset came out later still, and the domain skew and the port registers came to the edge of their limits::

   PASS  skew       clk_core 0.792 ns with offsets, limit 0.8
   PASS  ports      clk_core 341 port registers within 0.296 ns, limit 0.3
   FAIL  offsets    clk_core +0.15 (C5 candidate insert gains the offset) 1440 pins achieved +0.257 mean, worst deviation 0.236 ns, limit 0.150

The trees were already +0.187 to +0.210 ns late on the tree before any delay cell, as in r14, so the net from the tracker gate was not the cause. The move was reverted. Setup at global routing was +0.40 ns, and the cells and area were those of r14 within 30 cells.

Trial r16: no bank tracker gate
-------------------------------

A side trial, not merged, removed each bank's tracker gate, so that the zone gates take the bank's clock directly, and made the tree step, the ECO and ``scripts/skew_schedule.tcl`` find the trackers by their 32 zone gates. The locked bench passed (design 14 of 14, bench 16 of 16). It ran to the tree at 2 threads beside the release 1.1 run, and found two things:

- OpenROAD's tree builder moves every clock gate that is not fixed to the centre of its sinks. With the gates left free, bank 0's pipeline gate went from x 960 um in the spine to x 629 um in its channel, so ``flow/clock_gates.tcl`` had no effect on the tree in that trial. Whether r14, r15 or release 1.1 saw the same was not checked on their databases.
- With one gate level the trackers still came out late: +0.199 ns mean with the gates free (clock check failed, worst deviation 0.156 ns), +0.191 ns with the 36 bank gates fixed in the spine through the tree builder (passed, worst 0.121 ns, but insertion rose to 2.616 ns against 2.7 and hold buffers from 897 to 1,350). The base mean that the tracker step centres on read 2.38 ns at that step and 2.345 ns in the final summary, so the base moves after the step has measured.

Next
----

- Area: the largest lever left is sharing each bank's retarget logic as well (run r13's lever 1B, about 58,000 um2 and 5,600 cells). Retargeting one zone a cycle keeps entries behind the token in C2 three cycles longer, so the lanes would have to stop for six cycles after a release instead of three to keep the six-cycle landing, and the FIFO depth's derivation would have to cover the longer stop. This changes the shot boundary and needs its own design review before RTL.
- Tracker offset: measure the offsets in the tree step against the base mean as it stands after the SRAM step and the root delays, not before them, and then decide between one and two gate levels for the trackers with trial r16's figures. Check on the routed databases whether the tree builder moved the bank gates out of the spine in release 1.1 as well.

Not run or not checked
----------------------

- Detailed routing, the ECO, sign-off and power were not run on r14.
- A trial of the 4:1 zone select in a module of its own, to keep synthesis from merging it into the compare, gave 755 more cells and 6,400 um2 more, so it was dropped. Synthesis with the other ABC script (``ABC_AREA = 0``) gave 30,300 um2 more.
- The bank queue gates' enable includes the late ``out_ready``; its timing was read only through the worst paths at global routing.
