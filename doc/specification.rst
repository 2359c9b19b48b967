Narwhal-HST specification
=========================

Narwhal-HST is the partial-histogram engine of an automotive scanning lidar receiver. One block serves the 16 zones of one half of a scan column, and the chip carries two of them. Four converter lanes deliver 13-bit timestamps (250 ps steps over a 2.048 us shot) tagged with a zone. Each timestamp increments one bin of its zone's 256-bin coarse histogram, and one bin of a 64-bin fine window when it falls inside one. At frame end the block streams each zone's best coarse bins and its fine windows to the peak-extraction DSP and clears both histograms.

The block is one flat level, ``narwhal_hst``, on IHP SG13G2 at 120 MHz. What is seen at the ports and registers is specified in the interface specification. This document gives the architecture, the memories, the clocks and skew schedule, scan, the floorplan and the budgets from which the main sizes are derived.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``nw_ingress_lane``
     - 4
     - lane register on ``clk_tdc``, 16-entry asynchronous FIFO of 19-bit entries (timestamp valid, shot marker, zone, time), each entry on a clock gate of its own, marker barrier state, offset correction and range check on the read side
   * - ``nw_crossbar``
     - 1
     - barrier release, shot token, steering by zone[1:0], room per bank
   * - ``nw_bank_queue``
     - 4
     - eight entries, each on a clock gate of its own, up to four writes and one read a cycle, bypassed when empty
   * - ``nw_bank``
     - 4
     - C2 stage, window-hit test, token hold, two clock gates, and the units below
   * - ``nw_coarse_update``
     - 4
     - 512x32 SRAM, read capture, forwarding, saturating increment, whole-word write, clear and read-back
   * - ``nw_fine_update``
     - 4
     - 256x32 SRAM, 256 valid bits in flops, same pipeline as the coarse update
   * - ``nw_cand_insert``
     - 4
     - the bank's insert unit: selects the updated zone's list and mask range, inserts the count, drives the next list to the bank's four zones
   * - ``nw_cand_zone``
     - 16
     - the zone's candidate list in flops, two window slots and their retarget, a clock gate each for the list and the slots
   * - ``nw_readout``
     - 1
     - frame record stream, clear sequencing, coarse read-back
   * - ``nw_frame_ctrl``
     - 1
     - frame state, held starts, post-reset clear, frame number and shot count
   * - ``nw_cfg_regs``
     - 1
     - AXI4-Lite slave, registers, counters, interrupt, shadow copies in ``clk_core``
   * - wrappers
     - 
     - ``nw_sram_512x32``, ``nw_sram_256x32``, ``nw_clock_gate`` (sg13g2_slgcp_1), ``nw_sync``, ``nw_reset_sync``, ``nw_async_fifo``

A bank holds zones b, b + 4, b + 8 and b + 12 (bank = zone[1:0]), so neighbouring zones fall in different banks and a spread return loads all four banks evenly.

Update pipeline
---------------

A timestamp passes six ``clk_core`` stages from its FIFO read to the landing of its count.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - C0
     - FIFO read, frame-open test, offset correction, range check, register
   * - C1
     - crossbar, queue write or bypass, register
   * - C2
     - fine-window hit against the zone's slot bases, coarse and fine read addresses to port A
   * - C3
     - SRAM read, DOUT captured in flops placed at the macro pins
   * - C4
     - half select, forwarding, saturating increment
   * - C5
     - whole-word write through port B, candidate insert, fine valid bit set

The macros have no read-write conflict handling. A read sampled at the end of a cycle sees only writes sampled before that edge. An update in C4 therefore forwards from the three updates whose reads preceded its own by one, two and three cycles: the C5 write register and two history registers (C6, C7), youngest first, matched on the word address. Every write is a whole 32-bit word made of the forwarded or read word with one 16-bit half incremented, so forwarding on the word is exact and the bit-mask inputs stay at all ones. The fine pipeline forwards the same way. A fine word whose valid bit is clear reads as zero, so the first write to it after a clear writes the other half as zero.

The candidate insert is the count loop. A zone may update every cycle, so the loop (old list, compare with the new count, shift, new list) closes in one cycle. A bank lands at most one count a cycle, so each bank has one insert unit for its four zones. In C5 the unit selects the list and the mask range of the count's zone (``c5_zsel``), inserts the count and drives the resulting list to all four zones. Only that zone's list registers take it, on a gated clock that runs in the cycles with a count for the zone and in a clear. An update of the same zone in the next cycle therefore reads the list written at the end of this one, and the loop needs no forwarding. A masked count drives the old list back unchanged, and a clear drives an empty list into all four zones at once.

The list equals the zone's top ``NCAND`` unmasked non-zero bins with ties to the lower bin. The updated bin goes to the first rank whose entry it beats, by a higher count or by an equal count and a lower bin, and the entries from that rank down to the bin's old rank move down one place. A bin from outside the list has the last place as its old rank, so the last entry drops out. Because a count only rises by one, the list does not depend on the order in which counts arrive.

Each zone keeps its own retarget logic, because all four zones of a bank retarget in the cycle in which the bank's token is in C5. The slot registers have a gated clock of their own, which runs only in that cycle and in a clear.

The select joins each zone's list registers to those of the other three zones. These paths carry no data, since a zone's list clock runs only with its own zone selected or in a clear, which drives a constant. They stay timed without an exception, because the four zones' gates hang under one tracker gate and differ by a few tens of picoseconds, which the loop's budget below absorbs.

Shot markers and windows
------------------------

Each lane's FIFO carries the shot marker as its own entry bit. At the read side a lane that has read its marker pops nothing more until all four lanes have read theirs. The crossbar then writes one token into all four bank queues in the same cycle, behind every entry of the old shot, provided a frame is open. A bank computes new slot bases from its trackers in the cycle in which its token is in C5, and holds entries behind the token in C2 until the bases apply.

To keep the six-cycle landing at shot boundaries, the lanes also pop nothing in the three cycles after a release that issued a token. The first new-shot timestamp is then read four cycles after the release and reaches C2 in the first cycle with the new bases. The cost is the barrier wait plus three cycles a shot, against 41 spare cycles a bank (245.8 core cycles a shot for 204.8 updates at 400 M/s).

A retarget slides a slot by one coarse bin at most while its candidate still places a window. The departing half is cleared by resetting its 16 valid bits, and a larger move clears all 32. Windows are not moved while no frame is open, so bases and fine data stay fixed from frame end until the last fine beat is streamed.

Queue and FIFO depths
---------------------

The depths follow from 400 M/s (one entry a lane every ``clk_tdc`` cycle), the bank conflicts and the six-cycle landing bound. They were derived again for release 1.2 and are unchanged.

A bank queue must take four entries in a cycle, one from each lane, while four more that were popped in C0 for the same bank are still on their way. A lane therefore pops only while its queue's count plus the C0 entries bound for that bank is at most four, and the queue holds eight entries. With fewer, the room test would have to admit fewer lanes a cycle, and four lanes on one bank would lose issue cycles that the six-cycle bound does not leave.

A lane FIFO must hold what its write side cannot yet see as read, plus what arrives while its read side is stopped.

.. list-table::
   :header-rows: 1

   * - term
     - time
     - entries
   * - write pointer to the read side (two ``clk_core`` flops) and the pop
     - at most 25 ns
     - 3
   * - read pointer to the write side (two ``clk_tdc`` flops) and the registered full flag
     - at most 30 ns
     - 3
   * - stop of three ``clk_core`` cycles after each token
     - 25 ns
     - 3
   * - barrier wait for the slowest lane's marker, pointer phase alone
     - up to one ``clk_tdc`` cycle
     - 1
   * - total without bank conflicts
     -
     - 10

Gray-coded pointers need a power of two, so the FIFO holds 16 entries, and the six beyond the total absorb a lane's stall for queue room of up to six ``clk_tdc`` cycles (seven ``clk_core`` cycles). At eight entries, the depth that run r13 sized as a lever, the token stop alone would overflow every lane once a shot at 400 M/s.

Frames and readout
------------------

At frame end the block drains (queues and pipelines empty, at most 40 cycles), then streams the header, the candidate records, the slot bases and 512 beats of fine bins, and meanwhile clears the coarse SRAMs through both ports in 256 cycles. Fine beats are read two words at a time, one word on each port of the fine SRAM, and the valid bits are then cleared in one cycle.

.. list-table::
   :header-rows: 1

   * - item
     - cycles at ``NCAND`` = 3
   * - drain
     - at most 40
   * - stream
     - 1 + 18 + 4 + 512 = 535
   * - latency through the readout pipeline
     - about 11
   * - total, without back-pressure
     - at most 586 of the 600 allowed

Each step of ``NCAND`` adds six candidate beats, so ``NCAND`` above 4 would need an earlier start of the stream.

Configuration is written on ``clk_cfg`` and copied into ``clk_core`` shadow registers at frame open. ``clk_cfg`` is ``clk_core`` divided by two with aligned rising edges, so the paths between the two domains are timed at the core period and need no synchronizer. A command from ``clk_cfg`` is a toggle that the core compares with its own copy, so that the core sees it exactly once. Core events are held for two core cycles so that ``clk_cfg`` samples them. Every flop on these crossings is reset synchronously in its own clock, so a reset of either domain changes it only on a clock edge and the crossing stays timed. While either domain is in reset the core's copy of each toggle follows the toggle, so a reset never makes a command edge.

Saturation report
-----------------

New in release 1.3. A coarse bin that reaches 65535 stays there, so a peak that clips looks flat to the DSP. Each zone therefore has a flag that records a lost count, and software reads the flags of the last frame in ``SATURATED``, with an interrupt in ``IRQ_STATUS`` bit 5.

- The loss is detected in C5 from registered data. The saturating increment in C4 already compares the old count with 65535, and that compare is registered beside the new count (``c5_full``, on the free-running clock, since the gated pipeline tree of release 1.2's layout has no leaf with room for another flop). A valid C5 update with ``c5_full`` set started from 65535 and lost its count (``c5_lost``). The old count is taken after forwarding, so the test is exact for a bin updated in consecutive cycles. The SRAM read path, from DOUT to the capture flops, gains no logic, and the compare in C4 gains one load.
- Sixteen flags in ``nw_cfg_regs`` on the free-running ``clk_core`` record the lost counts. Zone z lives only in bank z[1:0], so its flag has one source, that bank's ``c5_lost`` in a cycle in which ``c5_addr[8:7]`` equals z[3:2]. ``c5_lost`` includes the C5 valid, which is reset with the core and clears before the bank's pipeline gate stops, so a stopped or reset pipeline never sets a flag. The flags clear at frame open.
- With the last beat taken on ``clk_core`` edge 0, the readout's ``frame_done`` is high from edge 0 to edge 1, and the flags are copied into the 16-bit ``SATURATED`` register, also on ``clk_core``, on edge 1. Every update of the frame has landed by then, because the stream starts only after the drain. A held start can open the next frame in the cycle of the copy. The copy then still takes the old flags, because the flags clear and ``SATURATED`` loads on the same edge.
- ``IRQ_STATUS`` bit 5 is set on ``clk_cfg`` by the held ``FRAME_DONE`` event and any bit of ``SATURATED``. The held event rises on edge 1, with the copy, and falls on edge 3, so whichever of edges 2 and 3 is a ``clk_cfg`` edge samples the event and reads the new copy. ``SATURATED`` must never load after the held event rises, because that cfg edge would then set bit 5 from the previous frame's copy. Like the counters, ``SATURATED`` is read by the cfg read mux across the timed ``clk_core`` to ``clk_cfg`` crossing and reset synchronously. The read data register samples the mux on the ``clk_cfg`` edge that accepts the read address.

The flags, ``SATURATED`` and the four ``c5_full`` bits are 36 new flops on ``clk_core``, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` gain one bit each on ``clk_cfg``, 38 flops in all. The new flops are scan flops. The ECO stitches each into a chain beside a placement neighbour on the same clock net, so that no chain gains a domain crossing without a lockup latch, and spreads them over the eight chains so that they stay within a few flops of each other. The zone bits ``c5_addr[8:7]`` also select the list in the count loop, so the zone decode is placed at the C5 registers and only the four one-hot lost signals of a bank cross to the spine.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 685.49 x 219.77
     - coarse histograms, 4 zones x 256 bins of 16 bits; address {zone[3:2], bin[7:1]}, bin[0] selects the half
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - fine windows, 4 zones x 2 slots x 2 halves x 16 words; address {zone[3:2], slot, coarse bin[0], fine[4:1]}

Port A reads and port B writes, and both write zero during the coarse clear. The wrappers tie A_DLY and B_DLY to 1, the bit masks to all ones and the BIST inputs to 0, and hold MEN low while ``scan_mode`` is high. Slow-corner clock to DOUT is 6.6 ns (512 words) and 5.3 ns (256 words). Address setup is negative, but hold is up to 1.0 ns on address, data and mask at the slow corner.

Clocks and skew schedule
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - sinks
     - source pin
   * - ``clk_core``
     - 8.333 ns
     - most flops, 16 SRAM clock pins, two gates per bank with eight zone gates below the tracker gate, a gate per queue entry, one for the shadow copies
     - north edge, centre
   * - ``clk_cfg``
     - 16.666 ns
     - registers and interrupt, about 600 flops
     - north edge
   * - ``clk_tdc``
     - 10.0 ns
     - lane registers and FIFO write sides
     - west edge, middle

All three trees aim at one mean insertion delay at the slow corner, which both neighbours balance to, and no sink may exceed 2.7 ns. ``clk_cfg`` is matched to ``clk_core`` because their crossings are timed. Each bank has one clock gate for its pipeline registers and one for its four zone trackers. Under the tracker gate each zone has two gates, one for its list and one for its slots.

The kit has no enable flop, so a register written under an enable would hold its value through a mux on every bit and take every clock edge. Groups of such registers are clocked through a gate of their own instead: each lane FIFO entry (64 gates on ``clk_tdc``), each bank queue entry (32), the configuration fields written on ``clk_cfg`` (40, one for each byte field of a lane offset and each mask bound), the core's shadow copies loaded at frame open (one), and each zone's list and slots (32). A gate of registers with a synchronous reset also runs while that reset is asserted. In the shift mode every gate is open through its test input.

The ``clk_core`` tree follows the floorplan, because no routing layer crosses an SRAM column north to south (Metal5, the only layer over the SRAMs, runs east to west):

- A trunk of a root buffer and three branch buffers runs down the centre of the spine.
- The eight bank clock gates sit in the spine beside their bank channels, so the trunk reaches them without leaving the spine, and each gated tree enters its channel from the open side.
- The free-running registers are split into regions: the four bank channels, the spine's north and south halves, the west strip and the east strip. Each region has a tap buffer fed from the trunk, and the tree under each tap and each gate stays inside its region. The spine's and the strips' taps sit at their registers' centroid, the channels' taps in the spine beside the channel.
- Delay cells ahead of the earlier taps and clock gates bring the mean of every regional tree to one target, before the skew schedule is applied. The target is the latest regional tree or, where later, the point at which the SRAM branch and the tracker trees reach their offsets by added delay alone.
- A tree buffer that drives more than eight pins gets a twin of its own cell on the same input net, and the two share its loads.
- A leaf buffer, which drives only clock pins, becomes a buf_8 where its worst clock pin stays within the 0.15 ns slew limit at the slow corner, and otherwise keeps the buf_16 of the tree builder.

The skew schedule is a committed table (pin, clock, offset, reason) with two groups:

- The 16 SRAM clock pins run 0.35 ns before the ``clk_core`` register mean. They are fed from a branch of their own off the clock port: a root buffer in the spine, one buffer per bank in the spine beside its channel, and a leaf buffer at each macro. The read path gains 0.35 ns. Because the offset is made of tree buffers it shrinks to about 0.18 ns at the fast corner.
- The zone tracker registers run 0.15 ns after the mean, through delay cells on the tracker gates' output nets. The C5 insert gains 0.15 ns from the tracker-to-window path, which has slack.

With every pin within 0.10 ns of its target (the requirement is 0.15 ns) the worst spread per domain is 0.15 + 0.10 + 0.35 + 0.10 = 0.70 ns, against 0.8 ns allowed. Port registers carry no offset and stay within 0.3 ns of each other. A late group opens hold paths from early neighbours, in scan chains too, so chains are ordered not to step from an early group into a late one.

Scan
----

Eight chains are balanced to within one flop and ordered by placement. Release 1.3's ECO stitches its 38 new flops into these chains without restitching them, each ahead of a neighbour on the same clock in the shortest chain that holds flops of that clock. Chain 0 holds no free-running ``clk_core`` flop and takes only the two ``clk_cfg`` flops, so the chains hold 1,037 and 1,041 flops. A chain crosses clock domains only through a lockup latch (sg13g2_dllrq_1). In the shift mode all three clock ports carry one 25 MHz test clock, ``scan_en`` and ``scan_mode`` are 1, clock gates are enabled through their test input, and reset synchronizers pass the reset port directly. No chain ends on a synchronizer's first stage.

Floorplan
---------

The outline is 2328.48 x 1663.20 um (3.873 mm2), a 1.4:1 rectangle wider than tall. It was sized at RTL freeze for 52% starting utilization of the freeze netlist at NCAND = 3: the macros take 0.988 mm2 and the scan-inserted standard cells about 1.03 mm2 (runs r01 and r02). The height is the square root of that area over 0.52 and 1.4, rounded to whole rows, and the width is 1.4 times the height, rounded to whole sites. The outline has stayed fixed since the freeze. The core fills the die except for one row (3.78 um) at the north and south edges, because a supply rail on the die edge would put the TopMetal1 enclosure of its via stacks outside the die. The coarse SRAMs sit on the core's north and south edges. Signals route on Metal1 to Metal5, and the grid uses Metal5 and TopMetal1.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - contents
   * - west strip
     - ingress lanes; ``tdc_`` pins on the west edge, lane 0 at the north
   * - column W
     - bank 0 above bank 1. From north: coarse SRAM 0 on the north edge (R0, pins down), bank 0 channel, fine SRAM 0 (MX, pins up), fine SRAM 1 (R0, pins down), bank 1 channel, coarse SRAM 1 on the south edge (MX, pins up)
   * - spine
     - crossbar, queues, frame control, registers; ``seq_``, ``cfg_`` and clock pins on the north edge, scan pins on the south edge
   * - column E
     - banks 2 and 3, laid out as column W
   * - east strip
     - readout; ``dsp_`` pins on the east edge

Each bank channel holds the bank's update pipelines and its four zone trackers, facing the pins of both of its SRAMs. Readout cells that global placement puts west of the east strip, in the spine or in a channel, are moved into the east strip before the first repair, keeping their order from west to east, except the four beat slices, which stay beside their banks: a readout net from one channel of a column to the other must route round the fine SRAMs, and a select tree split between the spine and the east strip crosses the east column once for each change of side. Each slice selects its bank's bits of a beat beside the bank's data, so that 64 bits a bank cross the die to the readout's stage 3. The read capture flops sit in the first rows below the DOUT pins. SRAMs block Metal1 to Metal4, so no pin lies beside a macro strip, and signals cross a macro only on Metal5. Macro halos are at least 20 um on the pin side. Constant pins share tie cells once global placement has spread the cells: a tie drives at most eight pins of one value, each within 50 um of it, and an SRAM's pins share only with pins on the same side of the same macro, from a tie just outside its keep-out.

The grid has Metal1 followpins, Metal5 straps across the SRAMs to reach their Metal4 supply pins (VDD, VDDARRAY joined to VDD, VSS), and TopMetal1 straps over the whole core as the block's supply pins, with no ring. The IR analysis feeds the grid where the chip's TopMetal2 straps cross TopMetal1, at the pitch given in the integration notes. Static drop is at most 3% per rail.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - cells
     - first plan: about 66,400 synthesized and 79,000 placed at NCAND = 3; release 1.2: 55,207 synthesized and 65,688 placed (run r19); release 1.3 adds at most 600 placed cells to release 1.2 by ECO
   * - SRAM read, slow corner
     - 8.333 - 0.25 uncertainty - 6.70 x 1.05 DOUT - 0.30 capture setup - 0.18 OCV on the unshared clock branches = 0.57 ns for wire, plus at least 0.25 ns from the SRAM offset after its tolerance
   * - count loop, slow corner
     - 8.333 - 0.25 uncertainty - 0.75 clock to Q - 0.40 setup - 0.10 OCV on the per-zone gated branches = 6.83 ns for the zone select, the compare, the shift and the wire to the bank's four zones. The list registers launch and capture on the same late tree, so the tracker offset gives this path nothing, and it helps only the paths from the C5 registers
   * - SRAM input hold
     - worst at the slow corner (about 1.05 ns on address, data and mask), about one delay cell per pin
   * - throughput
     - 4 lanes x 100 MHz = 400 M/s; each bank serves 120 M/s against 100 M/s with zones spread
   * - readout
     - at most 600 ``clk_core`` cycles from ``seq_frame_end`` to the last beat, drain included
   * - clock
     - insertion at most 2.7 ns; per-domain spread at most 0.8 ns with offsets; port registers within 0.3 ns; offsets within 0.15 ns; hold buffers under 8% of cell area
   * - IR
     - 3% static per rail

The requirements estimated about 30,000 placed cells. That estimate assumed about 6,700 flops and small trackers. The RTL has about 8,100 flops at NCAND = 3 (16-entry lane FIFOs, 256 fine valid bits per bank, 32-bit counters), the sixteen zone trackers alone map to about 20,000 of the kit's fine-grained cells, and scan, the clock tree and repair add 15 to 20%. NCAND = 3 is the smallest legal value, so the first synthesis (run r01) set the planned size to the figures in the table, and nothing was padded or cut to meet either figure.

RTL freeze
----------

The RTL is frozen at commit 1503f83. The bench passes all eleven runs on it, the mutation check catches 28 of 30 and 17 of 20 mutants, and coverage is 99.8% of lines and 98.9% of branches. Any later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, written in its commit. Since the freeze, ``nw_readout`` gained a register stage on its beat path (commit 6a527eb), because the routed run r03 failed setup there by 3.0 ns. Its stage-2 beat select was then split into one slice for each bank (``nw_beat_slice``, commit f60aae1), with function and latency unchanged, because r08's worst setup path (-2.910 ns at sign-off) ran through a select tree that mixed the bits of all four banks, and r09's global routing did not converge with that tree in the east strip.

Release 1.2 changed the RTL for area and power, with the bench locked and the function unchanged (run r13 sized each change before it was built):

- Each bank has one candidate insert unit (``nw_cand_insert``) in place of one in each of its four zone trackers, since a bank lands at most one count a cycle. The change went through a design review before its RTL (the review table's last section).
- The zone lists and slots, the lane FIFO entries, the bank queue entries, the configuration fields on ``clk_cfg`` and the core's shadow copies are clocked through gates of their own instead of holding their value through a mux on every bit.

The synthesized netlist fell from 66,504 to 55,207 cells with the flow's settings. The locked bench passes all eleven runs on the new RTL, coverage is 99.8% of lines and 98.8% of branches, and the mutation check catches 28 of 30 and 18 of 20 mutants.

Release 1.3 adds the saturation report as a functional ECO on release 1.2's routed layout. The RTL, model and bench of release 1.2 stay as they are in the tree, so that the flow still rebuilds release 1.2's database. The change is a patch in ``eco/`` that the Makefile applies to a copy, and a scripted stage that copies the changed registers' logic from the copy's synthesis into release 1.2's final database. The design review's last section covers the change.
