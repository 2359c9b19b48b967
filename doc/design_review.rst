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
