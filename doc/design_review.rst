Design review
=============

The architecture was reviewed twice before RTL, and the shared candidate insert of release 1.2 once more before its RTL, each time by reviewers who had only the requirements and the plan and who worked concrete cases through it. Every case below held for the plan as it then stood. The table gives the failing case in short, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named as in the verification notes, and flow runs as in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With forwarding only from C5, two updates of one bin whose reads are two or three cycles apart lose a count (5 + 2 reads as 6).
     - serious
     - Forwarding from C5 and two history registers (C6, C7), youngest first, in the coarse and fine pipelines.
     - bench ``test=forwarding``
   * - R2
     - With one valid bit per word and half-word writes, a single hit after a lazy clear leaves stale data in the other half.
     - serious
     - An invalid word reads as zero, and every write is a whole word, so the other half is written as zero.
     - bench ``test=windows``
   * - R3
     - Windows on adjacent candidates overlap, and one timestamp would need two fine updates.
     - serious
     - The second window is placed on the best candidate at least two bins from the first.
     - bench ``test=windows``
   * - R4
     - A best candidate in bin 255 wraps the window's upper half to bin 0.
     - minor
     - Base = min(bin, 254), compared in nine bits.
     - bench ``test=windows``
   * - R5
     - Shot boundaries are not ordered across lanes, so a new-shot entry can pass an old-shot entry in one bank queue.
     - serious
     - Marker barrier at the FIFO read, one token into all four queues, C2 hold until the new bases apply.
     - bench ``test=shots``
   * - R6
     - An 18-bit entry cannot carry a marker without a timestamp, and markers are lost on idle lanes, range drops and full FIFOs.
     - serious
     - 19-bit entries with a timestamp-valid bit, range check clears only that bit, pending marker into the first free slot.
     - bench ``test=shots``
   * - R7
     - ``rst_tdc_n`` alone after two lanes passed their marker leaves the lanes a shot apart.
     - serious
     - The tdc reset flushes both FIFO sides and the barrier, and every lane restarts at its first marker.
     - bench ``test=reset_tdc``
   * - R8
     - A command runs again after a reset of one domain, and an asynchronous cfg reset can corrupt timed crossings.
     - serious
     - Crossing flops reset synchronously in their own clock; the core's toggle copy follows the toggle during either reset.
     - bench ``test=reset_cfg``, ``test=reset_core``
   * - R9
     - Windows bound to ranks move and clear all four halves whenever two returns trade the lead.
     - serious
     - Windows belong to slots, and a slot keeps or slides its base while its candidate still places a window.
     - bench ``test=windows``
   * - R10
     - A frame start in the first cycle after ``rst_core_n`` falls into the post-reset clear and is lost.
     - serious
     - The start is held and the frame opens when the clear ends.
     - bench ``test=reset_core``
   * - R11
     - The SRAM read budget left out the capture flop's setup and OCV on the unshared clock branches.
     - minor
     - Budget restated to 0.57 ns for wire plus the SRAM clock offset.
     - r03, routed, sign-off extraction at the slow corner with 5% OCV: +0.435 ns (512x32) and +1.678 ns (256x32) from DOUT to the capture flops, with no SRAM offset yet
   * - R12
     - Offsets of -0.40 and +0.20 ns with 0.10 ns tolerance filled the 0.8 ns domain skew exactly.
     - minor
     - Offsets of -0.35 and +0.15 ns, worst spread 0.70 ns.
     - ``scripts/clock_check.tcl``: r04 after the tree, core skew 0.677 ns with offsets, offsets within 0.067 ns; the routed check waits for r05
   * - R13
     - SRAM input hold is worst at the slow corner, and the tree-made offset shrinks at the fast corner.
     - minor
     - Hold budget derived at the slow corner, about one delay cell per SRAM input.
     - r03 sign-off hold: -0.032 ns (slow) and -0.054 ns (fast) at SRAM inputs, listed as pending; hold buffers 1.95% (r03) and 0.55% (r04)
   * - R14
     - The outline was sized from plain flops, giving 56% utilization.
     - minor
     - Core sized from the scan-inserted netlist by the floorplan script.
     - r01 and r02: 66,393 synthesized cells at NCAND = 3, core 2328.5 x 1663.2 um at 52.1%

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Markers during readout move windows and clear fine data before it is streamed.
     - serious
     - Markers still pass the barrier, but a token is issued only while a frame is open.
     - bench ``test=windows``
   * - S2
     - With no second candidate two bins from the best, the plan left the second slot undefined, and windows could overlap.
     - serious
     - Exact assignment rules; a slot without a target goes out of use and reads 255; slot 0 wins when both could take a base.
     - bench ``test=windows``
   * - S3
     - The C2 hold at each shot boundary made the first counts of a shot land about nine cycles after their FIFO read.
     - serious
     - Lanes pop nothing for three cycles after a token, so new-shot entries reach C2 as the bases apply; FIFOs of 16 entries absorb the stop.
     - RTL assertion in ``narwhal_hst``, checked in every bench run; ``test=workload`` and ``test=shots``
   * - S4
     - A core reset swallows a pending coarse read-back, whose busy bit then stays set.
     - serious
     - The cfg side sees the core reset through its own synchronizer, clears busy and sets the read-back error.
     - bench ``test=reset_core``
   * - S5
     - After a core reset, lanes could leave the flush on different ``clk_tdc`` edges and stay a shot apart.
     - serious
     - One synchronizer of the core reset into ``clk_tdc`` flushes all four write sides.
     - bench ``test=reset_core``; crossing check
   * - S6
     - A frame start during a back-pressured readout had no defined result.
     - serious
     - A start is held in every busy state; an end that arrives first cancels both and counts a lost frame with an interrupt.
     - bench ``test=registers``

Shared candidate insert
-----------------------

Release 1.2 replaces the sixteen zone insert units by one a bank. A reviewer with no part in the change, given the requirements and the changed specification, worked the same zone on consecutive and spaced cycles, alternating zones, ties, masked counts, forwarding, a retarget during accumulation, frame end, each reset alone mid-frame, scan, and the tracker offset with its hold paths. Those cases held except the three below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - The specification let a bin from outside the list take only the last place. A bin at an equal count and a lower bin index than an entry above the last place then ranked below it, and the list depended on the order of arrival (bin 10 then bin 5, both at 1, gave 10 ahead of 5).
     - serious
     - The rule is stated once for every bin: the updated bin goes to the first rank whose entry it beats, and the entries from there down to its old rank move down, with the last place as the old rank of a bin from outside. The insert logic already compared the key at every rank, so the RTL did not change here.
     - bench ``test=ties``. It passes on the release 1.2 RTL and fails at zone 0 (10 streamed ahead of 5) with the insert compare changed so that an equal count never overtakes, or so that a bin from outside the list takes only the first empty or the last place
   * - T2
     - The shared select creates paths from each zone's list registers to the other three zones' lists, which can never carry data but are timed with the skew between the zones' gates.
     - minor
     - Left timed, with the reason in the specification: the four gates hang under one tracker gate, and the loop budget covers their skew. No exception is taken, so no proof is needed.
     - sign-off setup and hold at every corner on the release 1.2 layout
   * - T3
     - The tracker offset gives nothing to the list-to-list loop, which launches and captures on the same late tree, and the plan gave the loop no budget.
     - minor
     - The loop has a slow-corner budget in the specification (6.83 ns for select, compare, shift and wire).
     - placed and routed setup at the slow corner on the list registers, in the release 1.2 run records

Saturation report
-----------------

Release 1.3 adds a saturation flag for each zone, its copy into ``SATURATED`` at ``FRAME_DONE`` and ``IRQ_STATUS`` bit 5, as an ECO on the routed layout of release 1.2. We worked the changed specification and interface specification edge by edge against the requirements: one bin at 65534 updated with reads one to four cycles apart, forwarding of a saturated word, both halves of one word, a masked bin, frame end with updates pending, ``FRAME_DONE`` meeting a held start, a read and a clear of the new bits on their setting edge, each reset alone in a frame, in readout and around the copy, a lost frame, ``CLEAR_COUNTERS``, a read-back, scan, the cell budget and the read and count-loop paths. Edges are counted from the ``clk_core`` edge on which the last beat is taken (edge 0). Ten cases failed or were left open, and the fix of each is now in the specifications. The other cases held. The rows name the test or run that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR1
     - A bin at 65534 gets two updates whose reads are one cycle apart. The second finds 65534 in its capture flops, takes 65535 forwarded from the C5 write register, writes 65535 and sets ``c5_lost``, while the first loses nothing.
     - none
     - None needed; the specification states that the compare works on the forwarded word, and the interface specification gives this outcome.
     - bench ``test=reset_core`` of the patched copy: zone 10 goes from 65534 to 65535 to lost in consecutive cycles under a four-lane burst
   * - SR2
     - The same with reads two and three cycles apart. The first update is then in C6 or C7 while the second is in C4, and the history register supplies 65535, so one count is lost and flagged.
     - none
     - None needed; the specification states forwarding from C5, C6 and C7 matched on the word address.
     - bench ``test=masks`` and ``test=reset_core`` of the patched copy, whose saturating bins take one timestamp every ``clk_tdc`` cycle, so their reads lie one or two core cycles apart; no case places them exactly two or three cycles apart
   * - SR3
     - The same with reads four cycles apart. The first write is sampled on the edge before the second read, so the capture flops already hold 65535 and no forwarding is needed.
     - none
     - None needed; the specification states that a read sees every write sampled before its edge.
     - bench ``test=registers`` of the patched copy: in banks 1 and 3 a bin reads 65534 from the SRAM after a gap and reaches exactly 65535
   * - SR4
     - Three updates of a bin at 65533 read in cycles t, t + 1 and t + 3. The third matches in C6 (65535) and C7 (65534) and takes the younger, so exactly one count is lost and flagged.
     - none
     - None needed; the specification states youngest-first forwarding, and a saturated word is forwarded like any other.
     - not covered by a case of its own
   * - SR5
     - Bin 2k reaches exactly 65535 and bin 2k + 1 of the same word is updated in the next cycle. The forwarded word holds 65535 in the other half, only the half selected by bin[0] is tested, and the flag stays clear.
     - none
     - None needed; the interface specification states that only the half being updated is tested.
     - bench ``test=masks`` (zone 13 loses counts in an odd bin while the even one counts, zone 11 reaches exactly 65535) and ``test=registers`` (a word neighbour updated in the next cycle) of the patched copy
   * - SR6
     - A count lost in a bin inside the zone's enabled mask. The insert drives the old list back, but the coarse update and its detect ignore the mask, so the flag is set.
     - none
     - None needed; the interface specification states that masked bins are counted and set the flag like any other.
     - bench ``test=masks`` of the patched copy: zone 8 loses counts in a masked bin
   * - SR7
     - The specification gives a flag up to four sources, one from each bank, indexed by ``c5_addr[8:7]``. Zone z lives only in bank z[1:0], so built as written a lost count of zone 6 (bank 2, ``c5_addr[8:7]`` = 1) sets the flag of zone 1 or of every zone with zone[3:2] = 1.
     - minor
     - The flag of zone z has one source, bank z[1:0]'s ``c5_lost`` when ``c5_addr[8:7]`` equals z[3:2].
     - bench ``test=masks``, ``test=reset_core``, ``test=forwarding`` and ``test=registers`` of the patched copy, which flag seven zones and check four more stay clear, and (after release 1.3) ``test=windows``, ``test=shots`` and ``test=reset_cfg`` of the patched copy, each ending with a frame in which every bank loses counts in one zone, so that every zone's flag is set in some run
   * - SR8
     - ``c5_lost`` sits beside the write word on the bank's gated pipeline clock, has no stated reset, and the flags take it without the C5 valid. If a bank's last update of a frame loses a count and the gate then stops, ``c5_lost`` stays 1 and sets the flag again after the next frame opens, and after a core reset it is unknown, and so are ``SATURATED`` and ``cfg_irq``.
     - serious
     - ``c5_lost`` is formed in C5 from the C5 valid and ``c5_full``, which is reset with the core. The valid clears before the pipeline gate stops.
     - the patch forms ``c5_lost`` with the C5 valid; the four-state check on the patched RTL (``RTL_DIR=build/eco/copy/rtl scripts/xcheck.sh``, no unknown control output after reset)
   * - SR9
     - ``seq_frame_end`` while lost counts of the frame wait in a bank queue behind a conflict backlog. They land during the drain and set their flags one edge after C5, at least 535 cycles before the copy.
     - none
     - None needed; the specification states that the stream starts only after the drain.
     - bench ``test=masks`` of the patched copy: zone 6's one lost count is held behind four full FIFOs and lands in the drain
   * - SR10
     - The interface specification copies the flags in the cycle in which ``FRAME_DONE`` is raised, and the specification says only that ``SATURATED`` is written on the held event's first cycle. If the event is ``frame_done`` held for a second cycle and ``SATURATED`` loads at the end of ``frame_done`` (edge 1), a ``clk_cfg`` edge at edge 1 samples the event before the load, so bit 5 rises after the clean frame that follows a saturating one, and no document gives the latency to bit 5 and ``cfg_irq``.
     - serious
     - Both documents give the edges. ``SATURATED`` loads on edge 1, the held event rises on edge 1 and falls on edge 3, and the first ``clk_cfg`` edge after edge 1 sets bits 0 and 5, which ``cfg_irq`` follows by the existing rule.
     - the RTL loads ``SATURATED`` and the held event on the same edge; the bench reads both after ``FRAME_DONE`` but cannot place a read on a given edge, so the edges themselves are not tested
   * - SR11
     - A start held during readout opens the next frame on edge 1, the edge of the copy, and clears the flags on it. ``SATURATED`` samples the flags before that edge and takes the old frame's, and the new frame's first lost count sets its flag on edge 7 at the earliest.
     - none
     - None needed; the specification states that the flags clear and ``SATURATED`` loads on the same edge.
     - not tested
   * - SR12
     - A read of ``SATURATED`` accepted on the ``clk_cfg`` edge of the copy returns the old value only if the read data register samples the mux on the accepting edge. Neither document says so, and a slave that registers the address first returns the new value there.
     - minor
     - Both documents state that read data is taken on the ``clk_cfg`` edge that accepts the read address.
     - not tested; the bench cannot place a read on the edge of the copy
   * - SR13
     - A write of 1 to ``IRQ_STATUS`` bit 5 accepted on the edge that sets the bit. The set wins, so the bit and an enabled ``cfg_irq`` stay high.
     - none
     - None needed; the interface specification states that a set wins over a clear in the same cycle for every ``IRQ_STATUS`` bit.
     - not tested for bit 5 on its setting edge
   * - SR14
     - With ``IRQ_ENABLE`` bit 5 clear, a saturating frame still sets ``IRQ_STATUS`` bit 5, and a later enable raises ``cfg_irq`` at once. Bit 5 is set by the event, so once cleared it stays clear while ``SATURATED`` is non-zero.
     - none
     - None needed; the interface specification states that ``cfg_irq`` is high while a bit is set in both registers and that bit 5 is set together with ``FRAME_DONE``.
     - bench ``test=masks`` of the patched copy: ``IRQ_ENABLE`` bit 5 with ``cfg_irq``, then a write-one-to-clear of bit 5
   * - SR15
     - What ``SATURATED`` reads after each reset and before the first frame.
     - none
     - None needed; the interface specification states that a core reset clears it to zero and a cfg reset keeps it.
     - bench ``test=masks`` (cfg reset keeps ``SATURATED``) and ``test=reset_core`` (core reset clears it) of the patched copy
   * - SR16
     - ``rst_core_n`` alone while a frame with lost counts is open. The flags clear, the frame is abandoned without a record, and ``SATURATED`` reads zero with bit 5 clear.
     - none
     - None needed; the interface specification states that a core reset clears the flags and ``SATURATED``.
     - not tested in mid-traffic; ``test=reset_core`` of the patched copy resets the core in the readout of a later frame
   * - SR17
     - ``rst_core_n`` alone during the stream of a saturating frame. The stream ends without ``dsp_last``, no copy is made, bit 5 is not set, and the previous frame's ``SATURATED`` is cleared.
     - none
     - None needed; the interface specification states that an abandoned stream neither copies the flags nor sets bit 5.
     - in part: ``test=reset_core`` of the patched copy resets the core in a readout, but of a frame that lost no count
   * - SR18
     - ``rst_core_n`` asserted after the last beat is taken and before the ``clk_cfg`` edge that samples the held event. Before edge 1 it leaves a finished record with no copy and no ``FRAME_DONE``, and between edges 1 and 2 it sets bits 0 and 5 while ``SATURATED`` reads zero when edge 2 is a ``clk_cfg`` edge, and neither bit when edge 3 is, with no outcome given.
     - minor
     - The interface specification lists the case as one whose outcome is free, either bits 0 and 5 as for a finished record or neither, with ``SATURATED`` zero after the reset.
     - not tested; the outcome is free
   * - SR19
     - ``rst_cfg_n`` alone during a saturating frame. ``IRQ_STATUS`` and ``IRQ_ENABLE`` clear with bit 5, the flags keep counting, and the frame's copy later sets bit 5 as usual.
     - none
     - None needed; the interface specification states that the flags and ``SATURATED`` are kept through a cfg reset.
     - in part: ``test=masks`` of the patched copy resets cfg after the saturating frame, not during it
   * - SR20
     - A copy made on edge R, the ``clk_cfg`` edge on which the cfg reset synchronizer releases. The interrupt flops are still held on R, but the event is sampled on R + 2 and sets bits 0 and 5, although the interface specification says that a copy made while the cfg domain is in reset sets no bit.
     - minor
     - The interface specification states the boundary, so that a copy on edge R or later sets its bits and an earlier one sets none.
     - not tested
   * - SR21
     - ``rst_tdc_n`` alone in a saturating frame. Only the lanes are flushed, updates already in the core land, and the flags and ``SATURATED`` keep their values.
     - none
     - None needed; the interface specification states that the flags clear only at frame open and core reset.
     - not tested
   * - SR22
     - A start held during a saturating readout and cancelled by an end. The lost frame changes nothing, but the readout still ends with its own copy and sets bit 5, while the interface specification says that ``SATURATED`` and bit 5 are unchanged.
     - minor
     - The row says that only the cancelled frame copies nothing, and that a record still draining or streaming makes its own copy.
     - not tested
   * - SR23
     - ``CLEAR_COUNTERS`` written while ``SATURATED`` is non-zero, also on the edge of a copy. ``SATURATED`` is not a counter, so it keeps or takes its value.
     - none
     - None needed; the interface specification states that ``CLEAR_COUNTERS`` leaves ``SATURATED`` unchanged.
     - bench ``test=masks`` of the patched copy: ``SATURATED`` kept through ``CLEAR_COUNTERS``
   * - SR24
     - A read-back of a bin at exactly 65535 in a quiet open frame. It uses a cycle in which the bank starts no update, so no valid update reaches C4 and no flag is set, and it returns 65535.
     - none
     - None needed; the interface specification states that only a counted timestamp sets a flag.
     - not tested
   * - SR25
     - In the shift mode the new flops shift like their neighbours, and the pipeline gate of ``c5_lost`` is open through its test input. The paths from ``SATURATED`` to the read mux and to ``IRQ_STATUS`` bit 5 are timed at the core period like the counters', and their flops reset synchronously in their own clock.
     - none
     - None needed; the specification states the timed crossing and the synchronous reset of ``SATURATED`` and of every crossing flop.
     - scan shift simulation of every chain on sign-off's netlist of the ECO (runs r20, r22 and r25), and sign-off's setup and hold of both modes
   * - SR26
     - The specification puts the new flops into the existing chains without a rule for domain, order or balance. ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 5 are ``clk_cfg`` flops among ``clk_core`` registers in the spine, so stitched by placement alone they add a domain crossing without a lockup latch, and 38 flops on one chain break the one-flop balance.
     - minor
     - Each new flop is stitched into a segment of its own clock beside its placement neighbours, and the flops are spread so that the eight chains stay within one flop.
     - the scan shift check on the ECO's netlist, with the spread of four that release 1.3 allows (runs r22 and r25; r20's spread of six failed it)
   * - SR27
     - The specification counts 21 new flops, but 16 flags, 16 bits of ``SATURATED`` and one ``c5_lost`` a bank make 36, and the two ``clk_cfg`` bits bring the total to 38.
     - minor
     - The count is corrected to 36 ``clk_core`` flops and two ``clk_cfg`` flops.
     - sign-off's frozen check of runs r20, r22 and r25 (38 flops added as clock sinks)
   * - SR28
     - The 38 flops, a set and clear term for each flag, a hold mux and reset term for each ``SATURATED`` bit, an all-ones and valid term for each bank, one more read-mux input a bit and the bit 5 logic come to about 200 cells before ECO buffering and hold cells.
     - none
     - None needed; the specification allows 600 added placed cells, about twice this estimate.
     - sign-off's ``cells_added`` in runs r20 to r25 (412 in r20, 242 in r25); release 1.2's placed-cell and area goals are met from run r24 on
   * - SR29
     - The detect must add nothing to the path from DOUT to the capture flops. A compare of the forwarded half with 65535 in C4 would add loads behind the forwarding mux.
     - none
     - None needed. The detect registers the compare that the saturating increment already makes (``c5_full``), so the read path gains neither logic nor load and the compare gains one load. The first patch registered bit 0 of the old count instead and compared the new count with 65535 in C5. That form cost 16 loads on the count loop's C5 count in each bank, and run r24 replaced it.
     - sign-off's setup at the slow corner on runs r20, r22 and r25, and ``scripts/eco_paths.tcl``
   * - SR30
     - The flags need the zone of the C5 update, ``c5_addr[8:7]``, which holds the same bits as the zone select that C5 launches into the count loop. A tap routed from the bank channel to ``nw_cfg_regs`` in the spine hangs a long wire on those nets and eats into the loop's 6.83 ns where they are the same flops.
     - minor
     - The zone decode is placed at the C5 registers, so the loop's nets gain one input load and only the four one-hot lost signals of a bank cross to the spine. From run r23 the decode is part of the flat next-state logic, which starts at the mean place of the existing cells that it reads, and the nets of ``c5_addr[8:7]`` that gain it are timed on estimates with its wire while the ECO is repaired.
     - sign-off's setup at the slow corner on runs r20, r22 and r25
